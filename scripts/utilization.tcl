# usage: UTILIZATION_ODB=build/BLOCK/final.odb openroad -exit -no_init scripts/utilization.tcl
source flow/block.tcl

proc stop {message} {
    puts "utilization: FAIL: $message"
    exit 1
}

set odb $build_dir/final.odb
if {[info exists ::env(UTILIZATION_ODB)] && $::env(UTILIZATION_ODB) ne ""} { set odb $::env(UTILIZATION_ODB) }
set target 53.0

if {![file isfile $odb]} { stop "no database $odb" }
if {[catch {read_db $odb} message]} { stop "cannot read $odb: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { stop "$odb holds no block" }
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
if {$core_area <= 0} { stop "$odb has no core area" }

# standard cells without fill, decap and taps, and macros
set cells 0
set cell_area 0.0
set macros 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
}
if {$cells == 0 || $macros == 0} { stop "$odb holds $cells standard cells and $macros macros" }

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts "utilization: $odb"
puts [format "utilization: %d standard cells %.0f um2, %d macros %.0f um2, core %.0f um2" $cells $cell_area $macros $macro_area $core_area]
puts [format "utilization: %.1f%% against the %.0f%% of the outline, %+.1f points" $utilization $target [expr {$utilization - $target}]]
