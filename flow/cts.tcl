source flow/block.tcl
source flow/liberty.tcl
read_db $build_dir/6_stitch.odb
read_sdc constraints/func.sdc
source flow/rc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# sink latency
# Late arrival at the slow corner over every register and SRAM clock pin of a clock, with the
# spread between the earliest and the latest sink.
proc report_sink_latency {clock} {
    set pins [all_registers -clock_pins -clock $clock]
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    puts [format "latency: %s %d sinks, insertion %.3f ns, earliest %.3f ns, skew %.3f ns" \
        $clock [llength $pins] $latest $earliest [expr {$latest - $earliest}]]
}

# band between the bank rows
set core [$block getCoreArea]
set band_bottom [microns [$core yMin]]
set band_top [microns [$core yMax]]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
        if {[$box yMin] < [$core yMin] + [$core dy] / 2} {
            set band_bottom [expr {max($band_bottom, [microns [$box yMax]])}]
        } else {
            set band_top [expr {min($band_top, [microns [$box yMin]])}]
        }
    }
}

# trunk end
# The trunk branches at the middle of the band. The class maps stand on the band's center line, so
# the branch point moves west to the nearest free spot when the middle falls on one.
set clearance 8.0
set branch_x [expr {[microns [expr {[$core xMin] + [$core xMax]}]] / 2}]
set branch_y [expr {($band_bottom + $band_top) / 2}]
foreach box $macros {
    lassign $box x0 y0 x1 y1
    if {$branch_x > $x0 - $clearance && $branch_x < $x1 + $clearance && $branch_y > $y0 - $clearance && $branch_y < $y1 + $clearance} {
        set branch_x [expr {$x0 - $clearance}]
    }
}
puts [format "cts: band %.2f to %.2f um, trunk ends at (%.2f, %.2f)" $band_bottom $band_top $branch_x $branch_y]

# trunk buffers
# From the port the trunk runs north along the west edge to the band's middle and then east to
# the branch point. A buffer stage costs more than the wire between two stages, so the trunk is
# buffered only about every 900 um. A buffer that would fall on a macro moves to the macro's near side.
set clock_port [$block findBTerm core_clk]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set entry_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set entry_y [microns [$core yMin]]
set north_length [expr {$branch_y - $entry_y}]
set trunk_length [expr {$north_length + $branch_x - $entry_x}]
set segment 900.0
set count [expr {int(ceil($trunk_length / $segment))}]
proc on_trunk {distance} {
    global entry_x entry_y north_length
    if {$distance <= $north_length} {
        return [list $entry_x [expr {$entry_y + $distance}]]
    }
    return [list [expr {$entry_x + $distance - $north_length}] [expr {$entry_y + $north_length}]]
}
set stations {}
for {set index 0} {$index < $count} {incr index} {
    set distance [expr {$trunk_length * $index / $count + 2.0}]
    lassign [on_trunk $distance] x y
    foreach box $macros {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $clearance && $x < $x1 + $clearance && $y > $y0 - $clearance && $y < $y1 + $clearance} {
            set x [expr {$x0 - $clearance}]
        }
    }
    lappend stations [list $x $y]
}
lappend stations [list $branch_x $branch_y]

set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set root_net [$clock_port getNet]
set sinks [$root_net getITerms]
set net $root_net
set index 0
foreach station $stations {
    lassign $station x y
    set buffer [odb::dbInst_create $block $trunk_master clock_trunk_buffer_$index]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clock_trunk_$index]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    incr index
}
set branch_net $net
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $branch_net
}
global_connect
detailed_placement
for {set index 0} {$index < [llength $stations]} {incr index} {
    [$block findInst clock_trunk_buffer_$index] setPlacementStatus FIRM
}
puts "cts: [llength $stations] trunk buffers, [format %.0f $trunk_length] um to the branch point"

# nets below the trunk
# Every gated clock is listed, or the tree builder would leave the registers behind a clock gate
# on the gate's own output.
set clock_gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
set gated_nets [get_nets -of_objects [get_pins -of_objects $clock_gates -filter "direction == output"]]
set tree_nets [list [$branch_net getName] fabric_clk]
foreach net $gated_nets {
    lappend tree_nets [[sta::sta_to_db_net $net] getName]
}

# clock tree
# The kit's fanout limit of 8 binds clock nets too, so leaves take at most 8 sinks and the upper
# levels are buffered by distance.
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [join $tree_nets] \
    -root_buf sg13g2_buf_8 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 300
estimate_parasitics -placement
repair_clock_nets

# clock fanout
# The tree builder leaves up to 16 loads on the root buffer of a gated branch, and the kit's limit
# of 8 holds on clock nets too. Loads of such a net are split, in order along the longer side of
# their spread, into groups of 8 behind a buffer of their own at each group's center.
set split_master [[ord::get_db] findMaster sg13g2_buf_8]
set split_count 0

proc clock_loads {net} {
    set loads {}
    set clocked [expr {[$net getSigType] eq "CLOCK"}]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
            if {[[$iterm getMTerm] getName] in {CLK A_CLK}} {
                set clocked 1
            }
        }
    }
    return [expr {$clocked ? $loads : {}}]
}

proc split_loads {net loads} {
    global block split_master split_count
    set keyed {}
    set x0 inf
    set x1 -inf
    set y0 inf
    set y1 -inf
    foreach iterm $loads {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set x0 [expr {min($x0, $x)}]
        set x1 [expr {max($x1, $x)}]
        set y0 [expr {min($y0, $y)}]
        set y1 [expr {max($y1, $y)}]
        lappend keyed [list $x $y $iterm]
    }
    set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
    set keyed [lsort -integer -index $axis $keyed]
    set groups [expr {int(ceil([llength $keyed] / 8.0))}]
    set size [expr {int(ceil([llength $keyed] / double($groups)))}]
    for {set first 0} {$first < [llength $keyed]} {incr first $size} {
        set group [lrange $keyed $first [expr {$first + $size - 1}]]
        set x 0
        set y 0
        foreach item $group {
            incr x [lindex $item 0]
            incr y [lindex $item 1]
        }
        set buffer [odb::dbInst_create $block $split_master clock_split_$split_count]
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set branch [odb::dbNet_create $block clock_split_net_$split_count]
        $branch setSigType CLOCK
        [$buffer findITerm X] connect $branch
        foreach item $group {
            [lindex $item 2] disconnect
            [lindex $item 2] connect $branch
        }
        incr split_count
    }
}

# a net of over 64 loads needs a second pass
for {set pass 0} {$pass < 3} {incr pass} {
    foreach net [$block getNets] {
        if {[$net getBTermCount] > 0} continue
        set loads [clock_loads $net]
        if {[llength $loads] > 8} {
            split_loads $net $loads
        }
    }
}
global_connect
puts "cts: $split_count buffers split clock nets of more than 8 loads"
detailed_placement

# trunk wiring
# The trunk is drawn at twice the minimum width and spacing from the port up to its first branch,
# the first net with more than one load. The rule replaces the one that the tree builder gave the
# branch net.
create_ndr -name clock_trunk -width *2 -spacing *2
set net $root_net
while {1} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} break
    set net [[[lindex $loads 0] getInst] findITerm X]
    if {$net eq "NULL"} break
    set net [$net getNet]
}
puts "cts: trunk rule ends on [$net getName], the first branch"

# latency balance
# Clock gates hang on the tree as sinks, so the registers behind them arrive a gate and a
# subtree later than the registers and SRAMs on the tree itself, which the tree builder does not
# balance. Each group of sinks (the registers of one gate, the ungated registers of one leaf net,
# one SRAM clock pin) gets buffers ahead of it until its latest sink is near the latest of all.
# SRAMs are left a fixed lead, which shortens the bank read path and the SRAM input hold.
set_propagated_clock [all_clocks]
set sram_lead 0.25
set delay_count 0

proc clock_group {iterm} {
    set net [$iterm getNet]
    while {1} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return [list free $iterm]
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            return [list gate [$inst findITerm CLK]]
        }
        if {[string match clock_trunk_buffer_* [$inst getName]]} {
            return [list free $iterm]
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc sink_groups {} {
    set groups {}
    foreach pin [all_registers -clock_pins -clock core_clk] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        lassign [clock_group $iterm] kind entry
        if {$kind eq "gate"} {
            set key [[$entry getInst] getName]
            dict set groups $key entries [list $entry]
        } else {
            set key [[$entry getNet] getName]
            set entries {}
            if {[dict exists $groups $key entries]} {
                set entries [dict get $groups $key entries]
            }
            lappend entries $entry
            dict set groups $key entries $entries
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![dict exists $groups $key arrival] || $arrival > [dict get $groups $key arrival]} {
            dict set groups $key arrival $arrival
        }
        dict set groups $key lead 0.0
    }
    foreach pin [get_pins *u_sram/A_CLK] {
        set key [get_full_name $pin]
        dict set groups $key entries [list [sta::sta_to_db_pin $pin]]
        dict set groups $key arrival [get_property $pin arrival_max_rise]
        dict set groups $key lead $::sram_lead
    }
    return $groups
}

# A chain of delay cells ends in a buffer that drives the group's sinks.
proc delay_chain {entries delay} {
    global block dbu delay_count
    set masters {}
    set remaining [expr {$delay - 0.14}]
    while {$remaining >= 0.24} {
        lappend masters sg13g2_dlygate4sd1_1
        set remaining [expr {$remaining - 0.24}]
    }
    while {$remaining >= 0.10} {
        lappend masters sg13g2_buf_4
        set remaining [expr {$remaining - 0.14}]
    }
    lappend masters sg13g2_buf_4
    set x 0
    set y 0
    foreach iterm $entries {
        set box [[$iterm getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / [llength $entries]}]
    set y [expr {$y / [llength $entries]}]
    set net [[lindex $entries 0] getNet]
    foreach master $masters {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_delay_$delay_count]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block clock_delay_net_$delay_count]
        $net setSigType CLOCK
        [$inst findITerm X] connect $net
        incr delay_count
    }
    foreach iterm $entries {
        $iterm disconnect
        $iterm connect $net
    }
    return [llength $masters]
}

proc balance_groups {latest} {
    set cells 0
    set groups 0
    dict for {key group} [sink_groups] {
        set delay [expr {$latest - [dict get $group lead] - [dict get $group arrival]}]
        if {$delay < 0.10} continue
        incr cells [delay_chain [dict get $group entries] $delay]
        incr groups
    }
    puts [format "cts: %d delay cells ahead of %d sink groups, aimed at %.3f ns" $cells $groups $latest]
}

estimate_parasitics -placement
set latest 0.0
dict for {key group} [sink_groups] {
    set latest [expr {max($latest, [dict get $group arrival])}]
}
balance_groups $latest
global_connect
estimate_parasitics -placement
balance_groups $latest
global_connect
detailed_placement

# timing after the tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
report_sink_latency core_clk
report_sink_latency fabric_clk
report_worst_slack -max
report_worst_slack -min

# repair in every mode
# Mission mode holds the test controls by case analysis. Freed here, the scan shift paths and
# the reset bypass of capture mode are timed and repaired in the same session, at both corners.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -setup -setup_margin 0.2 -repair_tns 100
repair_timing -hold -hold_margin 0.08
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_sink_latency core_clk
report_sink_latency fabric_clk
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_design_area

write_db $build_dir/7_cts.odb
