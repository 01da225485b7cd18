source flow/block.tcl
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set reports $::env(REPORTS_DIR)
file mkdir $reports/ir

# peak window of the testbench run
set window [open $reports/peak_window.txt]
set window_text [read $window]
close $window
if {![regexp {peak_window_start_ns ([0-9.]+)} $window_text -> window_start] ||
    ![regexp {peak_window_end_ns ([0-9.]+)} $window_text -> window_end]} {
    error "ir_report: no peak window in $reports/peak_window.txt"
}

# slow corner, where the specification sets peak power
set corner slow_1p08V_125C
set supply_volts 1.08
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib

# SRAM models with a read-enable arc
# The kit's SRAM Liberty times A_DOUT only by a clocked arc from A_CLK, without a register group, and
# OpenSTA's activity propagation does not cross such an arc. It would leave the read data and every
# pin behind it without activity, whatever the trace holds. Each SRAM is therefore read from a copy in
# which A_DOUT also has the kit's arc as a combinational one from A_REN. Slews and loads stay the kit's.
file mkdir $reports/lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    set file [open $sram_dir/lib/${macro}_$corner.lib]
    set liberty [read $file]
    close $file
    set bus [string first "bus(A_DOUT)" $liberty]
    set start [string first "timing()" $liberty $bus]
    set depth 0
    for {set end [string first "\{" $liberty $start]} {$end < [string length $liberty]} {incr end} {
        set char [string index $liberty $end]
        if {$char eq "\{"} {
            incr depth
        } elseif {$char eq "\}" && [incr depth -1] == 0} {
            break
        }
    }
    set arc [string range $liberty $start $end]
    if {$bus < 0 || $start < 0 ||
        [regsub {related_pin\s*:\s*"A_CLK"\s*;} $arc {related_pin : "A_REN" ;} read_arc] != 1 ||
        [regsub {timing_type\s*:\s*rising_edge\s*;} $read_arc {timing_type : combinational ;} read_arc] != 1} {
        error "ir_report: no clocked A_DOUT arc in the kit's $macro model"
    }
    set file [open $reports/lib/${macro}_$corner.lib w]
    puts -nonewline $file "[string range $liberty 0 $end]\n\t   $read_arc[string range $liberty $end+1 end]"
    close $file
    read_liberty $reports/lib/${macro}_$corner.lib
}
read_db $::env(REPORTS_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# kit resistances
# The database holds the flow's own per-layer estimates. Extraction and the grid solver take the
# technology LEF's sheet and cut resistances instead.
set lef [open $platform_dir/lef/sg13g2_tech.lef]
set layer ""
set kit_ohms {}
foreach line [split [read $lef] \n] {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    } elseif {$layer ne "" && [regexp {^\s+RESISTANCE\s+(RPERSQ\s+)?([0-9.]+)\s*;} $line -> sheet ohms]} {
        [$tech findLayer $layer] setResistance $ohms
        dict set kit_ohms $layer $ohms
    }
}
close $lef
foreach name {Metal1 Via1 Metal5 TopVia1 TopMetal1} {
    if {![dict exists $kit_ohms $name]} {
        error "ir_report: no resistance for $name in the technology LEF"
    }
}

# parasitics
# The extraction rules are nominal, so capacitance is raised by the kit's 12% spread for the slow
# corner, as in the ECO stage.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $reports/final_slow.spef
read_spef $reports/final_slow.spef
read_sdc constraints/func.sdc

# activity of the peak window
# Register clock pins take their clock's rate from the constraints.
set scope peak_activity/bench/dut
read_saif -scope $scope $reports/peak.saif
report_activity_annotation

# SRAM read data
# read_saif finds each read-data output under its macro instance in the trace. A pin missing there
# takes the toggles of the net it drives, which is the wrapper's output in the simulation. Every
# read-data pin of every SRAM must end with activity from the trace.
set srams [get_cells -hierarchical -filter "is_memory"]
set read_pins [get_pins -of_objects $srams -filter "direction == output"]
if {[llength $read_pins] == 0} {
    error "ir_report: no SRAM read-data pin in $::env(REPORTS_ODB)"
}
set unmapped [lmap pin $read_pins {
    if {[lindex [get_property $pin activity] 2] eq "saif"} continue
    set pin
}]
set by_net 0
if {[llength $unmapped] > 0} {
    set wanted {}
    foreach pin $unmapped {
        dict set wanted [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set file [open $reports/peak.saif]
    set path {}
    set depths {}
    set depth 0
    while {[gets $file line] >= 0} {
        set line [string trim $line]
        if {[regexp {^\((TIMESCALE|DURATION)\s+([0-9]+)\s*(fs|ps|ns|us)?\)$} $line -> key value unit]} {
            set trace_$key [list $value $unit]
        } elseif {[regexp {^\(INSTANCE\s+(\S+)$} $line -> name]} {
            lappend path $name
            lappend depths [incr depth]
        } elseif {$line eq "(NET" || $line eq "(SAIFILE"} {
            incr depth
        } elseif {$line eq ")"} {
            if {[lindex $depths end] == $depth} {
                set path [lrange $path 0 end-1]
                set depths [lrange $depths 0 end-1]
            }
            incr depth -1
        } elseif {[join $path /] eq $scope &&
                  [regexp {^\((\S+)\s.*\(T1\s+([0-9]+)\).*\(TC\s+([0-9]+)\)\)$} $line -> name high toggles] &&
                  [dict exists $wanted [string map {\\ {}} $name]]} {
            dict set trace_nets [string map {\\ {}} $name] [list $high $toggles]
        }
    }
    close $file
    set unit_ns [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} [lindex $trace_TIMESCALE 1]]
    set window_ns [expr {[lindex $trace_DURATION 0] * [lindex $trace_TIMESCALE 0] * $unit_ns}]
    dict for {net_name pin} $wanted {
        if {[dict exists $trace_nets $net_name]} {
            lassign [dict get $trace_nets $net_name] high toggles
            set_power_activity -pins $pin -density [expr {$toggles / $window_ns}] \
                -duty [expr {$high * [lindex $trace_TIMESCALE 0] * $unit_ns / $window_ns}]
            incr by_net
        }
    }
}
set missing [lmap pin $read_pins {
    if {[lindex [get_property $pin activity] 2] in {saif user}} continue
    get_full_name $pin
}]
if {[llength $missing] > 0} {
    error "ir_report: [llength $missing] of [llength $read_pins] SRAM read-data pins have no activity\
        in the trace, among them [join [lrange $missing 0 4] {, }]"
}

set origins {saif 0}
foreach pin [get_pins -hierarchical *] {
    dict incr origins [lindex [get_property $pin activity] 2]
}
if {[dict get $origins saif] == 0} {
    error "ir_report: the trace annotated no pin"
}

# power
report_power -digits 4
set total_mw [expr {[lindex [sta::design_power [sta::cmd_scene]] 3] * 1e3}]
set macro_mw 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set power [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]]
        set macro_mw [expr {$macro_mw + [lindex $power 3] * 1e3}]
    }
}

# static solution of each rail
# With no source file the solver feeds a net at its block pins, which are the rail's TopMetal1 taps.
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net_name {VDD VSS} {
    analyze_power_grid -net $net_name -voltage_file $reports/ir/$net_name.voltage.csv \
        -enable_em -em_outfile $reports/ir/$net_name.current.csv
}

# feeds and worst node of each rail
set worst {}
set taps {}
set tap_currents {}
foreach net_name {VDD VSS} nominal [list $supply_volts 0.0] {
    set north {}
    set south {}
    foreach term [[$block findNet $net_name] getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                set x [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
                if {[$box yMin] == 0} {
                    lappend south $x
                } else {
                    lappend north $x
                }
            }
        }
    }
    dict set taps $net_name [format "%d taps, north at x = %s um, south at x = %s um" \
        [expr {[llength $north] + [llength $south]}] [join [lsort -real $north] {, }] [join [lsort -real $south] {, }]]

    # tap currents
    # The solver feeds each tap at one node, the strap's node nearest the die edge, so a tap's
    # current is the sum over the TopMetal1 segments that end on that node.
    set segments {}
    set file [open $reports/ir/$net_name.current.csv]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 amps
        if {$layer0 eq "TopMetal1" && $layer1 eq "TopMetal1"} {
            lappend segments [list $x0 $y0 $x1 $y1 $amps]
        }
    }
    close $file
    foreach side {north south} {
        foreach x [set $side] {
            set node {}
            foreach segment $segments {
                foreach {node_x node_y} [lrange $segment 0 3] {
                    if {abs($node_x - $x) > 0.01} continue
                    if {$node eq {} || ($side eq "south" ? $node_y < $node : $node_y > $node)} {
                        set node $node_y
                    }
                }
            }
            if {$node eq {}} {
                error "ir_report: no TopMetal1 node under the $net_name tap at x = $x um"
            }
            set amps 0.0
            foreach segment $segments {
                lassign $segment x0 y0 x1 y1 current
                if {(abs($x0 - $x) <= 0.01 && $y0 == $node) || (abs($x1 - $x) <= 0.01 && $y1 == $node)} {
                    set amps [expr {$amps + abs($current)}]
                }
            }
            dict lappend tap_currents $net_name [list $side $x [expr {$amps * 1e3}]]
        }
    }

    set file [open $reports/ir/$net_name.voltage.csv]
    gets $file
    set drop -1.0
    set nodes 0
    while {[gets $file line] >= 0} {
        lassign [split $line ,] inst terminal layer x y volts
        incr nodes
        if {abs($volts - $nominal) > $drop} {
            set drop [expr {abs($volts - $nominal)}]
            set where [format "%s/%s on %s at (%.2f, %.2f)" $inst $terminal $layer $x $y]
        }
    }
    close $file
    if {$nodes == 0} {
        error "ir_report: $reports/ir/$net_name.voltage.csv holds no node"
    }
    dict set worst $net_name [list [expr {$drop * 1e3}] $where]
}

# report
# Drop is linear in the load currents, so at 1.25 times peak power every drop is 1.25 times larger.
set scale 1.25
set limit_pct 2.0
set report [open $reports/ir_report.txt w]
puts $report "Static IR drop of $block_name at the peak workload\n"
puts $report "database    $::env(REPORTS_ODB), reports made at commit $::env(REPORTS_COMMIT)"
puts $report "workload    testbench run +test=peak on the final netlist, $window_start to $window_end ns"
set origin_words {saif "from the run's SAIF" user "from the SAIF by net name" clock "at their clock's rate"
    unknown "with no activity"}
puts $report "activity    [join [lmap {origin count} $origins {
    format "%d pins %s" $count [expr {[dict exists $origin_words $origin] ? [dict get $origin_words $origin] : $origin}]
}] {, }]"
puts $report [format "SRAM data   %d read-data pins of %d SRAM macros from the SAIF, %d of them by net name" \
    [llength $read_pins] [llength $srams] $by_net]
puts $report "corner      $corner, $supply_volts V, parasitics extracted from the database"
puts $report [format "power       %.2f mW at peak, of which the SRAM macros %.2f mW" $total_mw $macro_mw]
foreach net_name {VDD VSS} {
    puts $report "feeds       $net_name block pins: [dict get $taps $net_name]"
}
puts $report "resistance  technology LEF: [join [lmap {name ohms} $kit_ohms {list $name $ohms}] {, }] (ohm per square or per cut)"
puts $report "scaling     1.25 x peak is the peak solution with every load current scaled by 1.25"
puts $report [format "limit       %.1f%% of the supply on each rail at 1.25 x peak (%.1f mV), %.1f%% (%.1f mV) at peak,\
    from the specification's grid limits" $limit_pct [expr {$limit_pct * $supply_volts * 10}] \
    [expr {$limit_pct / $scale}] [expr {$limit_pct / $scale * $supply_volts * 10}]]
puts $report ""
puts $report [format "%-5s %-12s %10s %7s %7s  %-6s %s" rail load "drop (mV)" share limit result "worst node"]
set failed 0
foreach net_name {VDD VSS} {
    lassign [dict get $worst $net_name] drop_mv where
    foreach load {peak "1.25 x peak"} factor [list 1.0 $scale] {
        set share [expr {$drop_mv * $factor / ($supply_volts * 10)}]
        set limit [expr {$limit_pct * $factor / $scale}]
        set result [expr {$share <= $limit ? "pass" : "FAIL"}]
        if {$share > $limit} {
            set failed 1
        }
        puts $report [format "%-5s %-12s %10.2f %6.2f%% %6.1f%%  %-6s %s" $net_name $load [expr {$drop_mv * $factor}] \
            $share $limit $result $where]
    }
}
puts $report ""
puts $report [format "%-5s %-6s %10s %12s %14s" rail side "x (um)" "peak (mA)" "1.25 x peak (mA)"]
foreach net_name {VDD VSS} {
    set currents [lmap tap [dict get $tap_currents $net_name] {lindex $tap 2}]
    foreach tap [dict get $tap_currents $net_name] {
        lassign $tap side x milliamps
        puts $report [format "%-5s %-6s %10.2f %12.2f %14.2f" $net_name $side $x $milliamps [expr {$milliamps * $scale}]]
    }
    set total 0.0
    foreach milliamps $currents {
        set total [expr {$total + $milliamps}]
    }
    set mean [expr {$total / [llength $currents]}]
    set busiest [tcl::mathfunc::max {*}$currents]
    puts $report [format "%-5s %-6s %10s %12.2f %14.2f  busiest %.2f (%.2f x mean) at 1.25 x peak" $net_name mean "" \
        $mean [expr {$mean * $scale}] [expr {$busiest * $scale}] [expr {$busiest / $mean}]]
}
puts $report "\ndrop maps   VDD_drop.png and VSS_drop.png, Metal1 at peak"

# drop maps
# The picture needs the solver's results in this session, so the viewer runs here, off screen.
proc drop_maps {reports nets} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/IR Drop" visible true
    gui::set_heatmap IRDrop Layer Metal1
    gui::set_heatmap IRDrop ShowLegend 1
    gui::fit
    foreach net_name $nets {
        gui::set_heatmap IRDrop Net $net_name
        gui::set_heatmap IRDrop rebuild
        save_image -width 1600 $reports/${net_name}_drop.png
    }
}
file delete {*}[glob -nocomplain $reports/*_drop.png]
gui::show [list drop_maps $reports {VDD VSS}] false
foreach net_name {VDD VSS} {
    if {![file exists $reports/${net_name}_drop.png]} {
        error "ir_report: no drop map for $net_name"
    }
}

puts $report [expr {$failed ? "\nIR DROP FAIL" : "\nIR DROP PASS"}]
close $report
puts [exec cat $reports/ir_report.txt]
if {$failed} {
    exit 1
}
