source flow/block.tcl
source flow/liberty.tcl
source flow/repair.tcl
source flow/diodes.tcl
source flow/wires.tcl
read_db $build_dir/9_route.odb

# extraction at the sign-off corners
# The extractor drops the router's patches from every wire it reads, so it runs in a session of its
# own on a written database, and this one only reads the parasitics. Cuts get the technology LEF's
# resistance, whatever an estimate's settings left in the database. The rules are nominal only, so capacitance is
# scaled to the kit's spread of 12% for the slow and the fast corner. Each adjust_rc scales the
# extracted values, not the last adjusted ones.
set lef [open $platform_dir/lef/sg13g2_tech.lef]
set cut_resistance [regexp -all -inline {LAYER (\w+)\s+TYPE\s+CUT\s*;\s+RESISTANCE\s+([\d.]+)} [read $lef]]
close $lef
set cut_resistance [concat {*}[lmap {match layer ohms} $cut_resistance {list $layer $ohms}]]

proc extract_corners {odb stem} {
    set script [open $stem.tcl w]
    puts $script [format {
read_db %s
foreach {layer ohms} {%s} { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file %s
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef %s_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef %s_fast.spef
} $odb $::cut_resistance $::platform_dir/IHP_rcx_patterns.rules $stem $stem]
    close $script
    exec openroad -exit -no_init -threads [ord::thread_count] -log $stem.log $stem.tcl >@ stdout 2>@ stderr
    set log [open $stem.log]
    set unordered [regexp -all -inline -line {cannot order (\S+)$} [read $log]]
    close $log
    set unordered [lsort -unique [lmap {match name} $unordered {set name}]]
    if {[llength $unordered] == 0} {
        foreach corner {slow fast} {
            read_spef -corner $corner ${stem}_$corner.spef
        }
    }
    return $unordered
}

proc slack {corner side} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

# clock pins over the slew limit
# The specification limits clock pin slew at the typical corner to 150 ps, and the flow times only
# the slow and fast corners. On wire-dominated clock nets the slow corner's slew is 1.4 to 1.6 times
# the typical one, so 190 ps at slow keeps the typical corner near 135 ps.
set clock_slew_limit 0.190
proc slow_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] > $::clock_slew_limit} {
            lappend pins $pin
        }
    }
    return $pins
}

# SRAM input hold
# Hold repair stops at any positive slack once a round is clean, and a later SRAM clock balance can
# take margin from the SRAM inputs, so a round is clean only with 0.05 ns of hold there at fast.
set sram_hold_aim 0.05
proc sram_input_hold {} {
    set pins [get_pins -filter "direction == input" *u_sram/A_*]
    set pins [lsearch -all -inline -not -glob [lmap pin $pins {get_full_name $pin}] *A_CLK]
    set ends [find_timing_paths -path_delay min -to [get_pins $pins] -corner fast -group_path_count 1]
    if {[llength $ends] == 0} {
        error "eco: no hold path to an SRAM input"
    }
    return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

proc timing_clean {} {
    foreach corner {slow fast} {
        foreach side {max min} {
            if {[slack $corner $side] < 0} { return 0 }
        }
    }
    if {[sram_input_hold] < $::sram_hold_aim} { return 0 }
    if {[llength [slow_clock_pins]] > 0} { return 0 }
    return [expr {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}]
}

proc report_timing_summary {label} {
    foreach corner {slow fast} {
        puts [format "eco: %s %s setup wns %.3f ns tns %.3f ns, hold wns %.3f ns tns %.3f ns" $label $corner \
            [slack $corner max] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]] \
            [slack $corner min] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]]]
    }
    puts [format "eco: %s worst hold at an SRAM input %.3f ns at fast" $label [sram_input_hold]]
    puts [format "eco: %s electrical %d slew, %d capacitance violations, %d clock pins over %.0f ps at slow" $label \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [llength [slow_clock_pins]] [expr {$::clock_slew_limit * 1000}]]
}

# timing as signed off
# The constraints take the mean clock arrival from the parasitics, so these are read first, and
# again after the loads that the constraints set.
if {[llength [extract_corners $build_dir/9_route.odb $build_dir/10_eco_before]] > 0} {
    error "eco: the extractor cannot order wires of the routed database"
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/10_eco_before_$corner.spef
}
report_timing_summary before
report_checks -path_delay max -corner slow -fields {slew capacitance fanout}
report_check_types -max_slew -max_capacitance -violators

# cells and pins
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

proc clock_fanouts {block} {
    set fanouts [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set fanout 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
                incr fanout
            }
        }
        dict set fanouts [$net getName] $fanout
    }
    return $fanouts
}

# electrical misses that repair_design leaves
# On the routed database repair_design keeps some long nets over their slew or capacitance limit
# (an o21ai_1 driving a load 310 um away, an SRAM data output) however many rounds it runs. Each
# such net gets a buffer at its driver, which then drives the net's loads.
proc buffer_electrical_violators {round} {
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -violators
    set report [utl::redirectStringEnd]
    set nets {}
    foreach {match name} [regexp -all -inline -line {^(\S+/\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $report] {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            error "eco: no pin named $name"
        }
        set net [get_nets -of_objects $pin]
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] eq "CLOCK"} continue
        if {[lsearch -exact $nets $net] < 0} {
            lappend nets $net
        }
    }
    set count 0
    foreach net $nets {
        set driver {}
        foreach pin [get_pins -of_objects $net] {
            if {[get_property $pin direction] eq "output"} {
                set driver $pin
            }
        }
        if {$driver eq {}} continue
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_${round}_electrical_$count
        puts "eco: round $round, buffer at [get_full_name $driver] for [get_full_name $net]"
        incr count
    }
}

# clock leaf nets with a slow tail
# Some leaf nets of gated lane registers run far beyond their sinks' spread (860 um of wire for
# four sinks 300 um apart), and the repair leaves clock nets alone. The slow sinks of such a net
# get a buffer of their own at their centre, so the long run ends on a buffer input.
proc buffer_clock_slew {round} {
    set groups [dict create]
    foreach pin [slow_clock_pins] {
        dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set count 0
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    dict for {name pins} $groups {
        set x 0
        set y 0
        foreach pin $pins {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
            incr x $pin_x
            incr y $pin_y
        }
        set x [expr {double($x) / [llength $pins] / $dbu}]
        set y [expr {double($y) / [llength $pins] / $dbu}]
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $name] -load_pins $pins \
            -location [list $x $y] -buffer_name eco_${round}_clock_$count -net_name eco_${round}_clock_net_$count
        # with a single load insert_buffer names the buffer itself, so it is found from its load
        [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
        puts "eco: round $round, buffer for [llength $pins] clock pins of $name"
        incr count
    }
}

# SRAM clock lead
# The tree lets each SRAM clock pin lead the latest register by 0.25 to 0.40 ns, on placement
# estimates. A pin that leads by more on the extracted parasitics gets a buffer and delay cells up
# to a lead of 0.30 ns, each delay cell taken as 0.24 ns and the buffer as 0.14 ns at the slow
# corner, and the next extraction measures it again.
set sram_lead_most 0.40
set sram_lead_aim 0.30
proc sram_short {} {
    set latest 0.0
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    set short {}
    foreach pin [get_pins *u_sram/A_CLK] {
        set arrival [get_property $pin arrival_max_rise]
        set missing [expr {$latest - $::sram_lead_aim - $arrival}]
        if {$arrival < $latest - $::sram_lead_most} {
            lappend short $pin $missing
        }
    }
    return $short
}

proc balance_sram_clocks {round} {
    set count 0
    foreach {pin missing} [sram_short] {
        set masters sg13g2_buf_4
        set remaining [expr {$missing - 0.14}]
        while {$remaining >= 0.12} {
            lappend masters sg13g2_dlygate4sd1_1
            set remaining [expr {$remaining - 0.24}]
        }
        set load $pin
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        foreach master $masters {
            insert_buffer -buffer_cell $master -net [get_nets -of_objects $load] -load_pins $load \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name eco_${round}_sram_clock_$count -net_name eco_${round}_sram_clock_net_$count
            set net [get_nets -of_objects $load]
            [sta::sta_to_db_net $net] setSigType CLOCK
            set driver [get_pins -of_objects $net -filter "direction == output"]
            set load [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
            incr count
        }
        puts [format "eco: round %d, %s %.3f ns early, %d cells ahead of it" $round [get_full_name $pin] $missing [llength $masters]]
    }
}

# SRAM input hold pads
# The hold repair works to its margin on the estimates of nets that the round changed, and the
# next extraction left single SRAM inputs a picosecond under the aim. A round's routes took an
# SRAM input that the round left alone from 0.060 ns or more to 0.049 ns at fast, so an SRAM input
# still within 0.02 ns of the aim after the repair gets a delay cell ahead of it on its own branch,
# where the input has at least 1 ns of setup to spare at slow.
proc pad_sram_hold {round} {
    set pins [get_pins -filter "direction == input" *u_sram/A_*]
    set pins [lsearch -all -inline -not -glob [lmap pin $pins {get_full_name $pin}] *A_CLK]
    set short {}
    foreach path [find_timing_paths -path_delay min -to [get_pins $pins] -corner fast \
        -group_path_count 10000 -endpoint_path_count 1 -slack_max [expr {$::sram_hold_aim + 0.02}]] {
        lappend short [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]
    }
    set count 0
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach {name hold} $short {
        set pin [get_pins $name]
        set setup [find_timing_paths -path_delay max -to $pin -corner slow -group_path_count 1]
        if {[llength $setup] == 0 || [sta::time_sta_ui [[lindex $setup 0] slack]] < 1.0} {
            puts "eco: round $round, $name left without a delay cell, under 1 ns of setup to spare"
            continue
        }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [get_nets -of_objects $pin] -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_${round}_sram_hold_$count -net_name eco_${round}_sram_hold_net_$count
        puts [format "eco: round %d, delay cell ahead of %s, hold %.3f ns at fast" $round $name $hold]
        incr count
    }
}

set block [ord::get_db_block]
set clock_fanouts_before [clock_fanouts $block]
source flow/rc.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# repair rounds
# Each round repairs on the parasitics of the last extraction, routes the changed nets and
# extracts again. Nets that a round makes get no wire estimate (EST-0027), so the margins cover
# them until the next extraction. Scan shift and capture are repaired as well, with their case
# analysis lifted. A round's SRAM clock balance can take hold from SRAM inputs that only the next
# round pads, so the stage has four rounds.
# ECO_ROUNDS sets a lower limit for trials only.
set rounds 4
if {[info exists ::env(ECO_ROUNDS)]} {
    set rounds $::env(ECO_ROUNDS)
}
set round 0
set clean [timing_clean]
while {(!$clean || [llength [sram_short]] > 0) && $round < $rounds} {
    incr round
    remove_fillers
    set cells_before [dict create]
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [cell_state $inst]
    }
    set pins_before [dict create]
    foreach net [$block getNets] {
        dict set pins_before [$net getName] [net_pins $net]
    }

    # repair
    global_route -start_incremental
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    balance_sram_clocks $round
    buffer_clock_slew $round
    repair_design -slew_margin 10 -cap_margin 10
    buffer_electrical_violators $round
    repair_timing -setup -setup_margin 0.05 -repair_tns 100
    remove_repair_chains 0.05
    repair_timing -hold -hold_margin 0.05
    pad_sram_hold $round
    place_macro_diodes
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]

    # legalize new and resized cells only
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
        if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # wires of changed nets
    set changed_cells 0
    set changed_names {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
            incr changed_cells
            lappend changed_names $name
        }
    }
    set changed_names [lsort $changed_names]
    set touched {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        set moved [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
        foreach iterm [$net getITerms] {
            if {[lsearch -sorted $changed_names [[$iterm getInst] getName]] >= 0} {
                set moved 1
            }
        }
        if {!$moved} continue
        lappend touched $name
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: round $round, $changed_cells new, resized or moved cells, [llength $touched] nets to route again"

    file delete -force $build_dir/10_eco_congestion.rpt
    global_route -end_incremental -congestion_report_file $build_dir/10_eco_congestion.rpt

    # fill
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect

    # clock rules lifted for the route
    # Read back from the database, the clock nets' non-default spacing is applied between their
    # pin vias and their own cells' pins, and the router cannot clear those markers (some 2,800
    # on Metal1 here). The rules are lifted while routing and put back afterwards. The repair
    # leaves clock nets alone, so their wires keep the width and spacing they were routed with.
    # The trunk keeps its rule, since it has no cell pin crowded by its own vias and its wires
    # must stay at twice the minimum width.
    #
    # held trunk wires
    # Read back as routed wiring, the trunk nets were written again without the segments that end
    # on a pin (core_clk its Metal2 segment from the port, the trunk nets their segments into the
    # next buffer's input), and other nets were then routed through the space. Held as fixed
    # wiring, they stay as they are and other nets keep clear of them.
    set clock_rules {}
    set held {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL"} continue
        if {[$rule getName] eq "clock_trunk"} {
            if {[$net getWire] eq "NULL" || [$net getName] in $touched} {
                error "eco: the repair reached the trunk net [$net getName]"
            }
            dict set held [$net getName] [wire_geometry [$net getWire]]
            retype_wire $net FIXED
            continue
        }
        lappend clock_rules $net $rule
        $net setNonDefaultRule NULL
    }

    # detailed route
    file delete -force $build_dir/10_eco_drc.rpt
    detailed_route -output_drc $build_dir/10_eco_drc.rpt -verbose 1

    # antennas on the detailed routes
    set antenna_round 0
    while {[check_antennas] > 0 && $antenna_round < 3} {
        remove_fillers
        repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
        filler_placement {sg13g2_fill_2 sg13g2_fill_1}
        global_connect
        detailed_route -output_drc $build_dir/10_eco_drc.rpt -verbose 1
        incr antenna_round
    }
    check_antennas -report_file $build_dir/10_eco_antenna.rpt
    foreach {net rule} $clock_rules {
        $net setNonDefaultRule $rule
    }

    set violations 0
    if {[file exists $build_dir/10_eco_drc.rpt]} {
        set report [open $build_dir/10_eco_drc.rpt]
        set violations [regexp -all -line {^\s*violation type:} [read $report]]
        close $report
    }
    puts "eco: round $round, $violations detailed route violations"

    # clock fanout
    # The kit's fanout limit of 8 binds clock nets too. The repair must not load a clock net
    # beyond it, and any net that the tree left above it is listed.
    set clock_fanouts_after [clock_fanouts $block]
    set clock_overloads {}
    set tree_overloads {}
    dict for {name fanout} $clock_fanouts_after {
        if {$fanout <= 8} continue
        if {[dict exists $clock_fanouts_before $name] && $fanout <= [dict get $clock_fanouts_before $name]} {
            lappend tree_overloads "$name ($fanout)"
        } else {
            lappend clock_overloads "$name ($fanout)"
        }
    }
    puts "eco: [dict size $clock_fanouts_after] clock nets, [llength $clock_overloads] loaded above a fanout of 8 by the repair"
    if {[llength $tree_overloads] > 0} {
        puts "eco: [llength $tree_overloads] clock nets above a fanout of 8 from the tree, such as [join [lrange $tree_overloads 0 4] {, }]"
    }
    if {[dict size $clock_fanouts_after] == 0 || [llength $clock_overloads] > 0} {
        error "eco: clock fanout check failed: [join $clock_overloads {, }]"
    }

    # held wires
    # Each held net is routed wiring again, and the stage stops if the route changed it.
    dict for {name before} $held {
        set net [$block findNet $name]
        retype_wire $net ROUTED
        if {[wire_geometry [$net getWire]] ne $before} {
            error "eco: the route changed the held net $name"
        }
    }
    write_db $build_dir/10_eco_round.odb
    set unordered [extract_corners $build_dir/10_eco_round.odb $build_dir/10_eco_after]
    if {[llength $unordered] > 0} {
        error "eco: the extractor cannot order [join $unordered {, }]"
    }

    # timing after the round
    report_timing_summary "round $round"
    set clean [timing_clean]
}

# final timing
if {$round == 0} {
    write_db $build_dir/10_eco_round.odb
}
report_timing_summary after
report_checks -path_delay max -corner slow -fields {slew capacitance fanout}
report_check_types -max_slew -max_capacitance -violators
report_design_area

# last round clean
# The stage stops when its last round leaves a timing or electrical miss, an SRAM input under its
# hold aim at fast, or an SRAM clock pin leading the latest register by more than its window. Its
# database is then kept as 10_eco_unclean.odb, so that make does not take it for a result. Each
# round writes 10_eco_round.odb, so that a stage stopped within a round leaves no 10_eco.odb.
set short [sram_short]
if {!$clean || [llength $short] > 0} {
    file rename -force $build_dir/10_eco_round.odb $build_dir/10_eco_unclean.odb
    error [format "eco: round %d of %d left the design unclean: worst hold at an SRAM input %.3f ns, %d SRAM clock pins early" \
        $round $rounds [sram_input_hold] [expr {[llength $short] / 2}]]
}
file rename -force $build_dir/10_eco_round.odb $build_dir/10_eco.odb
