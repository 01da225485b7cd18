# usage: MODEL_CHECK_CORNER=slow VIEWS=build/BLOCK/views openroad -exit -no_init scripts/model_check.tcl
# optional: MODEL_CHECK_LIB (default VIEWS/BLOCK_CORNER.lib), MODEL_CHECK_DIR for the reports
source flow/block.tcl

proc stop {message} {
    puts "model_check: FAIL: $message"
    exit 1
}

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set corner [env_or MODEL_CHECK_CORNER ""]
set views [env_or VIEWS $build_dir/views]
set model [env_or MODEL_CHECK_LIB $views/${block_name}_$corner.lib]
set out [env_or MODEL_CHECK_DIR build/checks/model_check]/$corner
set odb $build_dir/final.odb
set spef $views/${block_name}_$corner.spef
set sdc $views/${block_name}_func.sdc

# Setup and hold requirements come from the same timer on the same parasitics, so they agree to
# the model's rounding. Clock-to-output is read from the model's load table, which is linear
# between its points and stays within 1 ps here. 5 ps leaves room for that and still fails a
# model of another corner, which is off by hundreds of picoseconds.
set tolerance 0.005

set platform [env_or FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
set sram [env_or PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram
set libraries [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
if {![dict exists $libraries $corner]} { stop "MODEL_CHECK_CORNER must be one of [dict keys $libraries] ($corner)" }
lassign [dict get $libraries $corner] cell_library sram_corner
set inputs [list $platform/lib/$cell_library.lib]
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    lappend inputs $sram/lib/${macro}_$sram_corner.lib
}
foreach file [concat $inputs [list $odb $spef $sdc $model]] {
    if {![file isfile $file] || ![file readable $file]} { stop "cannot read $file" }
}
file mkdir $out

# constraints without port delays
# Port delays, loads of the integrating level and derates are set aside, as write_timing_model
# does. Uncertainty is left to the integrating level too. The reset bounds (set_max_delay
# -ignore_clock_latency) are left out as well, because the model keeps the synchronizer's own
# check against the clock for those ports, and that is what is compared.
set source [open $sdc]
set lines [split [string map [list "\\\n" ""] [read $source]] "\n"]
close $source
set kept [open $out/constraints.sdc w]
foreach line $lines {
    if {[regexp {^(current_design|set_input_delay|set_output_delay|set_timing_derate|set_clock_uncertainty|set_max_delay|set_driving_cell) } $line]} continue
    puts $kept $line
}
close $kept

# Each port is timed alone from an ideal edge of each clock: the setup requirement is the period
# less the worst setup slack from an input at delay 0, the hold requirement the negated hold
# slack, and clock-to-output the period less the slack to an output at delay 0.
proc port_figures {} {
    set figures [dict create]
    set data_inputs {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[get_property $port direction] eq "input" && [llength [get_clocks -quiet $name]] == 0} {
            lappend data_inputs $port
        }
    }
    foreach clock [get_clocks *] {
        set clock_name [get_full_name $clock]
        set period [get_property $clock period]
        set_input_delay 0 -clock $clock $data_inputs
        set_output_delay 0 -clock $clock [all_outputs]
        foreach port $data_inputs {
            set name [get_full_name $port]
            foreach edge {rise fall} {
                foreach {kind side} {setup max hold min} {
                    set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay $side -group_path_count 1]
                    if {[llength $ends] == 0} continue
                    set slack [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
                    set figure [expr {$kind eq "setup" ? $period - $slack : -$slack}]
                    dict set figures [list $kind $name $edge $clock_name] $figure
                }
            }
        }
        foreach port [all_outputs] {
            set name [get_full_name $port]
            foreach edge {rise fall} {
                set ends [find_timing_paths -from $clock -${edge}_to $port -path_delay max -group_path_count 1]
                if {[llength $ends] == 0} continue
                set slack [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
                dict set figures [list clock_to_output $name $edge $clock_name] [expr {$period - $slack}]
            }
        }
        unset_input_delay -clock $clock $data_inputs
        unset_output_delay -clock $clock [all_outputs]
    }
    return $figures
}

# block at the corner
foreach library $inputs { read_liberty $library }
if {[catch {read_db $odb} message]} { stop "cannot read $odb: $message" }
if {[catch {read_spef $spef} message]} { stop "cannot read $spef: $message" }
if {[catch {read_sdc $out/constraints.sdc} message]} { stop "cannot read the constraints from $sdc: $message" }
set block_figures [port_figures]

# model in a wrapper, timed by sta
set buses [dict create]
foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    lappend port_names $name
    set direction [string tolower [$term getIoType]]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
        dict set directions $base $direction
    } else {
        dict set buses $name {}
        dict set directions $name $direction
    }
}
set wrapper [open $out/wrapper.v w]
puts $wrapper "module ${block_name}_model ([join [dict keys $buses] {, }]);"
dict for {name bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $wrapper "  [dict get $directions $name] $range$name;"
}
puts $wrapper "  $block_name u_model ([join [lmap name [dict keys $buses] {string cat . $name ( $name )}] {, }]);"
puts $wrapper "endmodule"
close $wrapper

set script [open $out/model.tcl w]
puts $script [list proc port_figures {} [info body port_figures]]
puts $script [format {
if {[catch {read_liberty %s} message]} { puts "cannot read the model: $message"; exit 1 }
read_verilog %s
link_design %s_model
read_sdc %s
set figures [open %s w]
dict for {key value} [port_figures] { puts $figures "[join $key] $value" }
close $figures
} [list $model] $out/wrapper.v $block_name $out/constraints.sdc $out/model_figures.txt]
close $script
file delete -force $out/model_figures.txt
if {[catch {exec sta -no_init -exit $out/model.tcl > $out/model.log 2>@1} message]} {
    stop "sta on the model failed: $message (see $out/model.log)"
}
if {![file isfile $out/model_figures.txt]} { stop "sta wrote no figures for $model (see $out/model.log)" }
set model_figures [dict create]
set source [open $out/model_figures.txt]
foreach line [split [string trim [read $source]] "\n"] {
    if {![regexp {^(\w+) (\S+) (rise|fall) (\S+) (\S+)$} $line -> kind name edge clock value]} {
        stop "unread line in $out/model_figures.txt: $line"
    }
    dict set model_figures [list $kind $name $edge $clock] $value
}
close $source

# comparison
if {[dict size $block_figures] == 0} { stop "no timed port arcs in the block at $corner" }
if {[dict size $model_figures] == 0} { stop "no arcs in $model" }
set report [open $out/ports.txt w]
puts $report [format "%-16s %-22s %-5s %-11s %9s %9s %9s" check port edge clock block model difference]
set outside {}
set counts [dict create setup 0 hold 0 clock_to_output 0]
set worst [dict create setup 0.0 hold 0.0 clock_to_output 0.0]
foreach key [lsort -unique [concat [dict keys $block_figures] [dict keys $model_figures]]] {
    lassign $key kind name edge clock
    set block_value [expr {[dict exists $block_figures $key] ? [dict get $block_figures $key] : "none"}]
    set model_value [expr {[dict exists $model_figures $key] ? [dict get $model_figures $key] : "none"}]
    if {$block_value eq "none" || $model_value eq "none"} {
        set line [format "%-16s %-22s %-5s %-11s %9s %9s %9s" $kind $name $edge $clock $block_value $model_value missing]
        lappend outside $line
    } else {
        set difference [expr {$model_value - $block_value}]
        set line [format "%-16s %-22s %-5s %-11s %9.4f %9.4f %9.4f" $kind $name $edge $clock $block_value $model_value $difference]
        dict incr counts $kind
        if {abs($difference) > abs([dict get $worst $kind])} { dict set worst $kind $difference }
        if {abs($difference) > $tolerance} { lappend outside $line }
    }
    puts $report $line
}
close $report

set timed [lsort -unique [lmap key [concat [dict keys $block_figures] [dict keys $model_figures]] {lindex $key 1}]]
set untimed {}
foreach name [lsort -dictionary $port_names] {
    if {$name ni $timed && [llength [get_clocks -quiet $name]] == 0} { lappend untimed $name }
}
puts "model_check: $corner: ports without arcs in the block and the model: [join $untimed {, }]"
dict for {kind count} $counts {
    puts [format "model_check: %s %s, %d arcs, worst difference %+.4f ns" $corner $kind $count [dict get $worst $kind]]
}
if {[dict get $counts setup] == 0 || [dict get $counts clock_to_output] == 0} {
    stop "$corner: no setup or no clock-to-output arcs compared"
}
if {[llength $outside] > 0} {
    puts [format "%-16s %-22s %-5s %-11s %9s %9s %9s" check port edge clock block model difference]
    foreach line $outside { puts $line }
    stop "$corner: [llength $outside] port arcs outside [expr {$tolerance * 1000}] ps of the block's timing ($model)"
}
puts "model_check: $corner: every port arc within [expr {$tolerance * 1000}] ps of the block's timing"
