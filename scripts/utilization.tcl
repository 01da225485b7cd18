# usage: UTILIZATION_ODB=build/BLOCK/final.odb openroad -exit -no_init scripts/utilization.tcl
source flow/block.tcl

proc stop {message} {
    puts "utilization: FAIL: $message"
    exit 1
}

set odb $build_dir/final.odb
if {[info exists ::env(UTILIZATION_ODB)] && $::env(UTILIZATION_ODB) ne ""} { set odb $::env(UTILIZATION_ODB) }
set target 53.0
set tolerance 1.0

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
set spares 0
set spare_area 0.0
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
    if {[string match spare_* [$inst getName]]} {
        incr spares
        set spare_area [expr {$spare_area + $area}]
    }
}
if {$cells == 0 || $macros == 0} { stop "$odb holds $cells standard cells and $macros macros" }

# with and without the spares and their tie cells
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set without [expr {100.0 * ($cell_area - $spare_area + $macro_area) / $core_area}]
puts "utilization: $odb"
puts [format "utilization: %d standard cells %.0f um2, of which %d spare and tie cells %.0f um2, %d macros %.0f um2, core %.0f um2" \
    $cells $cell_area $spares $spare_area $macros $macro_area $core_area]
set misses 0
foreach {label value} [list "with spares" $utilization "without spares" $without] {
    set verdict pass
    if {abs($value - $target) > $tolerance} {
        set verdict FAIL
        incr misses
    }
    puts [format "utilization: %s %.2f%% against the outline's %.0f%% +- %.0f point, %+.2f points, %s" \
        $label $value $target $tolerance [expr {$value - $target}] $verdict]
}
if {$misses > 0} { stop "utilization outside $target% +- $tolerance point" }
