# usage: PORT_SDC_MODE=func PORT_SDC_CORNER=slow VIEWS=build/BLOCK/views openroad -exit -no_init scripts/port_sdc_check.tcl
# optional: PORT_SDC_DIR (default VIEWS) holds the port-only constraints, PORT_SDC_CHECK_DIR takes the reports
source flow/block.tcl

proc stop {message} {
    puts "port_sdc_check: FAIL: $message"
    exit 1
}

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set mode [env_or PORT_SDC_MODE ""]
set corner [env_or PORT_SDC_CORNER ""]
set views [env_or VIEWS $build_dir/views]
set port_dir [env_or PORT_SDC_DIR $views]
set check_dir [env_or PORT_SDC_CHECK_DIR build/checks/port_sdc]
set threads [env_or PORT_SDC_THREADS 1]
set out $check_dir/${mode}_$corner
set odb $build_dir/final.odb
set spef $views/${block_name}_$corner.spef
set signed_off $views/${block_name}_$mode.sdc
set port_only $port_dir/${block_name}_${mode}_$corner.sdc

# Both files are timed on the same netlist and parasitics, and a port delay moves every path from
# or to its port by the same amount. The port-only numbers are rounded to 0.1 ps, so 5 ps fails
# any wrong arrival or sign and leaves the rounding far inside.
set tolerance 0.005

set platform [env_or FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
set sram [env_or PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram
set libraries [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
if {$mode ni {func shift capture}} { stop "PORT_SDC_MODE must be one of func, shift, capture ($mode)" }
if {![dict exists $libraries $corner]} { stop "PORT_SDC_CORNER must be one of [dict keys $libraries] ($corner)" }
lassign [dict get $libraries $corner] cell_library sram_corner
set inputs [list $platform/lib/$cell_library.lib]
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    lappend inputs $sram/lib/${macro}_$sram_corner.lib
}
foreach file [concat $inputs [list $odb $spef $signed_off $port_only]] {
    if {![file isfile $file] || ![file readable $file]} { stop "$mode at $corner: cannot read $file" }
}
file mkdir $out

# port delays and the other commands of one file
# Returns the other commands in order and, for every port delay, its command, clock, side and
# ports with the delay and the reference pin, if any.
proc read_constraints {file} {
    set source [open $file]
    set text [string map [list "\\\n" ""] [read $source]]
    close $source
    set pattern {^(set_input_delay|set_output_delay) (-?[\d.]+) -clock \[get_clocks \{([^\}]+)\}\] -(min|max)( -add_delay)?(?: -reference_pin \[get_pins \{([^\}]+)\}\])? \[get_ports \{([^\}]+)\}\]$}
    set others {}
    set delays [dict create]
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[regexp {^set_(input|output)_delay } $line]} {
            if {![regexp $pattern $line -> command delay clock side add pin ports]} {
                stop "unread port delay in $file: $line"
            }
            set key [list $command $clock $side $ports]
            if {[dict exists $delays $key]} { stop "two port delays for [join $key] in $file" }
            dict set delays $key [list $delay $pin]
        } else {
            lappend others $line
        }
    }
    return [list $others $delays]
}

lassign [read_constraints $signed_off] signed_others signed_delays
lassign [read_constraints $port_only] port_others port_delays

# the port-only file against the signed-off one, command by command
set unmatched {}
foreach key [lsort -unique [concat [dict keys $signed_delays] [dict keys $port_delays]]] {
    if {![dict exists $signed_delays $key]} {
        lappend unmatched "[join $key] only in $port_only"
    } elseif {![dict exists $port_delays $key]} {
        lappend unmatched "[join $key] only in $signed_off"
    }
}
dict for {key value} $port_delays {
    if {[lindex $value 1] ne ""} { lappend unmatched "[join $key] keeps a reference pin in $port_only" }
}
foreach line $port_others {
    if {[regexp {get_(pins|cells|nets)} $line]} { lappend unmatched "$port_only names an object inside the block: $line" }
}
if {$signed_others ne $port_others} {
    foreach signed_line $signed_others port_line $port_others {
        if {$signed_line ne $port_line} {
            lappend unmatched "other commands differ: '$signed_line' in $signed_off, '$port_line' in $port_only"
            break
        }
    }
}
if {![dict size $signed_delays]} { lappend unmatched "no port delays in $signed_off" }
if {[llength $unmatched]} {
    foreach line $unmatched { puts "port_sdc_check: $line" }
    stop "$mode at $corner: [llength $unmatched] port delays or commands not matched between $signed_off and $port_only"
}

# Each port is timed from or to each clock, on both edges of the port: the worst slack and its
# other end, for setup and for hold.
proc port_paths {} {
    set found [dict create]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        set direction [get_property $port direction]
        foreach clock [all_clocks] {
            set clock_name [get_full_name $clock]
            foreach edge {rise fall} {
                foreach {check side} {setup max hold min} {
                    if {$direction eq "input"} {
                        set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay $side -group_path_count 1]
                    } else {
                        set ends [find_timing_paths -from $clock -${edge}_to $port -path_delay $side -group_path_count 1]
                    }
                    if {![llength $ends]} continue
                    set worst [lindex [lsort -real -index 0 [lmap end $ends {
                        set other [expr {$direction eq "input" ? [get_property $end endpoint] : [get_property $end startpoint]}]
                        list [get_property $end slack] [get_full_name $other]
                    }]] 0]
                    dict set found [list $check $name $edge $clock_name] $worst
                }
            }
        }
    }
    return $found
}

# signed-off constraints, in this session
foreach library $inputs { read_liberty $library }
if {[catch {read_db $odb} message]} { stop "cannot read $odb: $message" }
if {[catch {read_spef $spef} message]} { stop "cannot read $spef: $message" }
if {[catch {read_sdc $signed_off} message]} { stop "cannot read $signed_off: $message" }
set signed_paths [port_paths]

# port-only constraints, in a session of their own
# Constraints are never taken back in one session: OpenSTA can crash after an input delay with a
# reference pin is removed.
set script [open $out/port_only.tcl w]
puts $script [list proc port_paths {} [info body port_paths]]
puts $script [format {
foreach library %s { read_liberty $library }
read_db %s
read_spef %s
if {[catch {read_sdc %s} message]} { puts "cannot read the port-only constraints: $message"; exit 1 }
set figures [open %s w]
dict for {key value} [port_paths] { puts $figures "[join $key] [join $value]" }
close $figures
} [list $inputs] [list $odb] [list $spef] [list $port_only] [list $out/port_only_paths.txt]]
close $script
file delete -force $out/port_only_paths.txt
if {[catch {exec openroad -exit -no_init -threads $threads $out/port_only.tcl > $out/port_only.log 2>@1} message]} {
    stop "$mode at $corner: openroad on $port_only failed: $message (see $out/port_only.log)"
}
if {![file isfile $out/port_only_paths.txt]} { stop "$mode at $corner: no port paths written for $port_only (see $out/port_only.log)" }
set port_paths [dict create]
set source [open $out/port_only_paths.txt]
foreach line [split [string trim [read $source]] "\n"] {
    if {![regexp {^(setup|hold) (\S+) (rise|fall) (\S+) (\S+) (\S+)$} $line -> check name edge clock slack other]} {
        stop "$mode at $corner: unread line in $out/port_only_paths.txt: $line"
    }
    dict set port_paths [list $check $name $edge $clock] [list $slack $other]
}
close $source

# comparison
if {![dict size $signed_paths]} { stop "$mode at $corner: no port paths timed with $signed_off" }
set header [format "%-5s  %-22s  %-4s  %-10s  %13s  %13s  %15s  %s" check port edge clock "signed-off ns" "port-only ns" "difference ps" "other end"]
set report [open $out/paths.txt w]
puts $report $header
set outside {}
set worst [dict create setup {0.0 -} hold {0.0 -}]
set ports [dict create setup {} hold {}]
set counts [dict create setup 0 hold 0]
foreach key [lsort -unique [concat [dict keys $signed_paths] [dict keys $port_paths]]] {
    lassign $key check name edge clock
    set signed_slack [expr {[dict exists $signed_paths $key] ? [lindex [dict get $signed_paths $key] 0] : "none"}]
    set port_slack [expr {[dict exists $port_paths $key] ? [lindex [dict get $port_paths $key] 0] : "none"}]
    set other [lindex [expr {[dict exists $signed_paths $key] ? [dict get $signed_paths $key] : [dict get $port_paths $key]}] 1]
    if {$signed_slack eq "none" || $port_slack eq "none"} {
        set line [format "%-5s  %-22s  %-4s  %-10s  %13s  %13s  %15s  %s" $check $name $edge $clock $signed_slack $port_slack unmatched $other]
        lappend outside $line
    } else {
        set difference [expr {$port_slack - $signed_slack}]
        set line [format "%-5s  %-22s  %-4s  %-10s  %13.4f  %13.4f  %+15.2f  %s" $check $name $edge $clock $signed_slack $port_slack [expr {$difference * 1000}] $other]
        dict incr counts $check
        dict lappend ports $check $name
        if {abs($difference) > abs([lindex [dict get $worst $check] 0])} {
            dict set worst $check [list $difference "$name $edge $clock"]
        }
        if {abs($difference) > $tolerance} { lappend outside $line }
    }
    puts $report $line
}
close $report

set untimed {}
dict for {key value} $signed_delays {
    set name [lindex $key 3]
    if {$name ni [concat {*}[dict values $ports]] && $name ni $untimed} { lappend untimed $name }
}
puts "port_sdc_check: $mode at $corner, [file tail $signed_off] against [file tail $port_only]"
puts [format "  %-5s  %5s  %5s  %16s  %s" check ports paths "worst difference" at]
set summary {}
foreach check {setup hold} {
    lassign [dict get $worst $check] difference where
    set difference [expr {$difference * 1000}]
    puts [format "  %-5s  %5d  %5d  %+13.2f ps  %s" $check [llength [lsort -unique [dict get $ports $check]]] \
        [dict get $counts $check] $difference $where]
    lappend summary [llength [lsort -unique [dict get $ports $check]]] [format "%+.2f ps" $difference]
}
if {[llength $untimed]} {
    puts "port_sdc_check: $mode at $corner: ports with delays but no timed path in either file: [join [lsort -dictionary $untimed] {, }]"
}
set result [expr {[llength $outside] ? "fail" : "pass"}]
set row [open $check_dir/summary.txt a]
puts $row [format "%-8s %-6s  %5d %12s  %5d %12s  %s" $mode $corner {*}$summary $result]
close $row
if {[dict get $counts setup] == 0 || [dict get $counts hold] == 0} {
    stop "$mode at $corner: no setup or no hold port paths compared"
}
if {[llength $outside]} {
    puts $header
    foreach line $outside { puts $line }
    stop "$mode at $corner: [llength $outside] port paths outside [expr {$tolerance * 1000}] ps of the signed-off constraints ($port_only)"
}
puts "port_sdc_check: $mode at $corner: every port path within [expr {$tolerance * 1000}] ps of the signed-off constraints"
