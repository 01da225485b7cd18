source flow/block.tcl
source flow/liberty.tcl
source flow/repair.tcl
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

# local trees
# Groups of sinks are found by halving their spread along its longer side, each half taking a
# whole number of groups of eight, and each group gets a buffer at its centre. A net whose new
# buffers are still more than eight gets a level above them the same way.
proc center_of {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 0]}]
        set y [expr {$y + [lindex $item 1]}]
    }
    return [list [expr {round($x / [llength $items])}] [expr {round($y / [llength $items])}]]
}

proc groups_of_eight {items} {
    set count [expr {int(ceil([llength $items] / 8.0))}]
    if {$count <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set items [lsort -integer -index $axis $items]
    set split [expr {($count / 2) * 8}]
    return [concat [groups_of_eight [lrange $items 0 [expr {$split - 1}]]] [groups_of_eight [lrange $items $split end]]]
}

# buffer by the spread of its loads
# A group of eight clock pins within 80 um takes an sg13g2_buf_4. Wider groups, whose long wires
# gave up to 0.9 ns behind an sg13g2_buf_4, take an sg13g2_buf_8, and beyond 300 um an sg13g2_buf_16.
proc sink_spread {items} {
    global dbu
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}

proc spread_master {items} {
    set spread [sink_spread $items]
    set name [expr {$spread <= 80.0 ? "sg13g2_buf_4" : ($spread <= 300.0 ? "sg13g2_buf_8" : "sg13g2_buf_16")}]
    return [[ord::get_db] findMaster $name]
}

proc sink_item {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

proc local_tree {net prefix} {
    global block local_count
    set items [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        sink_item $iterm
    }]
    while {1} {
        set drivers {}
        foreach group [groups_of_eight $items] {
            set buffer [odb::dbInst_create $block [spread_master $group] ${prefix}_$local_count]
            $buffer setLocation {*}[center_of $group]
            $buffer setPlacementStatus PLACED
            set leaf [odb::dbNet_create $block ${prefix}_net_$local_count]
            $leaf setSigType CLOCK
            [$buffer findITerm X] connect $leaf
            foreach item $group {
                [lindex $item 2] disconnect
                [lindex $item 2] connect $leaf
            }
            [$buffer findITerm A] connect $net
            lappend drivers [sink_item [$buffer findITerm A]]
            incr local_count
        }
        if {[llength $drivers] <= 8} break
        set items $drivers
    }

    # A clock gate drives one sg13g2_buf_8 beside it, since its own drive left 1.85 ns of slew on
    # eight leaf buffers spread over a unit.
    set gate ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
            set gate [$iterm getInst]
        }
    }
    if {$gate ne ""} {
        set head [odb::dbInst_create $block [spread_master $drivers] ${prefix}_$local_count]
        $head setLocation [[$gate getBBox] xMin] [[$gate getBBox] yMin]
        $head setPlacementStatus PLACED
        set below [odb::dbNet_create $block ${prefix}_net_$local_count]
        $below setSigType CLOCK
        [$head findITerm X] connect $below
        foreach item $drivers {
            [lindex $item 2] disconnect
            [lindex $item 2] connect $below
        }
        [$head findITerm A] connect $net
        incr local_count
    }
}

# free register roots
# Registers without a clock gate hang behind an sg13g2_buf_8 per group of at most 64, so that every
# register sits a cell and a local tree below the branch net's tree, as the gated ones do. The tree
# then needs no delay chains ahead of them.
set root_master [[ord::get_db] findMaster sg13g2_buf_8]
set root_group 64
set root_count 0
set free_pins {}
foreach iterm [$branch_net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
        lappend free_pins [sink_item $iterm]
    }
}
set pending [list $free_pins]
set root_nets {}
while {[llength $pending] > 0} {
    set group [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength $group] > $root_group} {
        set xs [lmap item $group {lindex $item 0}]
        set ys [lmap item $group {lindex $item 1}]
        set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
        set group [lsort -integer -index $axis $group]
        set half [expr {[llength $group] / 2}]
        lappend pending [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]
        continue
    }
    set buffer [odb::dbInst_create $block $root_master clock_root_$root_count]
    $buffer setLocation {*}[center_of $group]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $branch_net
    set net [odb::dbNet_create $block clock_root_net_$root_count]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach item $group {
        [lindex $item 2] disconnect
        [lindex $item 2] connect $net
    }
    lappend root_nets $net
    incr root_count
}
puts "cts: [llength $free_pins] registers without a clock gate behind $root_count root buffers"

# a local tree below every gate and root buffer
# The tree builder's H-tree gave a gate's 69 registers 25 buffers, with fanout-2 levels of
# sg13g2_buf_16; a local tree gives them ten. A gate whose registers spread over more than 1.5 mm
# keeps the tree builder's tree, which buffers its long branches.
set local_spread 1500.0
set local_count 0
set local_nets $root_nets
foreach gate [get_cells -filter "ref_name == sg13g2_slgcp_1" *] {
    lappend local_nets [[[sta::sta_to_db_inst $gate] findITerm GCLK] getNet]
}
set spread_nets {}
foreach net $local_nets {
    set items [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        sink_item $iterm
    }]
    if {[sink_spread $items] > $local_spread} {
        lappend spread_nets [$net getName]
        continue
    }
    local_tree $net clock_leaf
}
global_connect
detailed_placement
puts "cts: $local_count buffers in local trees below [expr {[llength $local_nets] - [llength $spread_nets]}] gates and root buffers"
puts "cts: [llength $spread_nets] gated nets spread beyond $local_spread um left to the tree builder"

# clock tree
# The tree builder builds the branch net's tree over the gates, root buffers and SRAM clock pins,
# and fabric_clk's own. The kit's fanout limit of 8 binds clock nets too. Dummy loads are left
# out, since they only add switched capacitance.
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [join [list [$branch_net getName] fabric_clk {*}$spread_nets]] \
    -root_buf sg13g2_buf_8 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 300 \
    -dont_use_dummy_load
estimate_parasitics -placement
repair_clock_nets

# clock fanout
# The tree builder leaves up to 16 loads on the root buffer of a gated branch, and the kit's limit
# of 8 holds on clock nets too. Loads of such a net are split, in order along the longer side of
# their spread, into groups of 8 behind a buffer of their own at each group's center.
set split_master [[ord::get_db] findMaster sg13g2_buf_4]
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
# Every register sits a clock gate or root buffer and a subtree below the branch net, and the
# subtrees differ by their size only. A group of sinks (the registers of one gate, the registers
# of one leaf net, one SRAM clock pin) that arrives earlier than its window before the latest sink
# gets delay cells up to its aim. Registers are held to 0.30 ns, which the skew limit of 0.6 ns
# leaves room for; at 0.20 ns the delay cells drew 1.23 mW at the peak workload. SRAMs may lead by
# 0.25 to 0.40 ns, which shortens the bank read path and widens the SRAM input hold. A gate's
# delay cells stand behind it, ahead of its local tree, where they switch only while the gate is
# open; ahead of its clock pin they switched on every cycle. The gate's enable then meets an
# earlier clock, which timing repair sees.
set_propagated_clock [all_clocks]
set register_window {0.30 0.20}
set sram_window {0.40 0.30}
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
            return [list gate [$inst findITerm GCLK]]
        }
        if {[string match clock_root_* [$inst getName]]} {
            return [list gate [$inst findITerm A]]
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
            if {[[$entry getMTerm] getName] eq "GCLK"} {
                # behind the gate, where the delay cells switch only while it is open
                set loads [lmap load [[$entry getNet] getITerms] {
                    if {![$load isInputSignal]} continue
                    set load
                }]
                dict set groups $key entries $loads
            } else {
                dict set groups $key entries [list $entry]
            }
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
        dict set groups $key window $::register_window
    }
    foreach pin [get_pins *u_sram/A_CLK] {
        set key [get_full_name $pin]
        dict set groups $key entries [list [sta::sta_to_db_pin $pin]]
        dict set groups $key arrival [get_property $pin arrival_max_rise]
        dict set groups $key window $::sram_window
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
        lassign [dict get $group window] floor aim
        if {[dict get $group arrival] >= $latest - $floor} continue
        set delay [expr {$latest - $aim - [dict get $group arrival]}]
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
remove_repair_chains 0.2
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
