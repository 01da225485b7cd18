# usage: TRIAL_DIR=DIR openroad -exit -no_init scripts/spare_trial.tcl, with DIR/start.odb a copy of the final database
# metal-only readiness trial, outside the flow
source flow/block.tcl
source flow/liberty.tcl
set trial_dir $::env(TRIAL_DIR)
file mkdir $trial_dir
read_db $trial_dir/start.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set started [clock seconds]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# groups and registers
set groups [dict create]
set registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(spare_g\d+)_} $name -> group]} {
        dict lappend groups $group $inst
        continue
    }
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential]} {
        lappend registers $inst
    }
}

# chosen groups
# Each is the group nearest to the mean place of a unit's registers: a lane, the crossbar and the
# report FIFO.
proc nearest_group {pattern} {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach inst $::registers {
        if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
        lassign [centre $inst] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr count
    }
    if {$count == 0} { error "trial: no register matches $pattern" }
    set point [list [expr {$sx / $count}] [expr {$sy / $count}]]
    set best ""
    set best_distance 1e30
    dict for {group members} $::groups {
        set here [distance [centre [lindex $members 0]] $point]
        if {$here < $best_distance} {
            set best $group
            set best_distance $here
        }
    }
    puts [format "trial: %s for %s (%d registers), %.1f um from their mean place" $best $pattern $count $best_distance]
    return $best
}
set chosen [list \
    [nearest_group {*gen_lane\[1\].u_lane.*}] \
    [nearest_group *u_xbar.*] \
    [nearest_group *u_report_fifo.*]]

# nearby register outputs
proc nearby_outputs {point count} {
    set ranked {}
    foreach inst $::registers {
        set q [$inst findITerm Q]
        if {$q eq "NULL" || [$q getNet] eq "NULL" || [[$q getNet] isDoNotTouch]} continue
        lappend ranked [list [distance [centre $inst] $point] [$q getNet]]
    }
    return [lmap item [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {lindex $item 1}]
}

# spares joined in a chain
# In each chosen group, every kind of spare is taken off its tie cell: the first input of each
# takes the output of the one before, the others take nearby register outputs, and the chain ends
# on the flip-flop's D. Its clock and reset stay tied.
set order {inv buf nand2 nand3 nor2 aoi21 oai21 mux2 xor2 dff}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -start_incremental
set touched {}
set joined 0
foreach group $chosen {
    set members [dict get $groups $group]
    set sources [nearby_outputs [centre [lindex $members 0]] 16]
    set previous ""
    set source_index 0
    foreach kind $order {
        set inst [$block findInst ${group}_$kind]
        $inst setDoNotTouch 0
        set inputs [lmap iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]
        if {$kind eq "dff"} {
            set inputs [list [$inst findITerm D]]
        }
        set first 1
        foreach iterm $inputs {
            set tie [$iterm getNet]
            $tie setDoNotTouch 0
            lappend touched $tie
            $iterm disconnect
            if {$first && $previous ne ""} {
                $iterm connect $previous
            } else {
                set net [lindex $sources $source_index]
                incr source_index
                $iterm connect $net
                lappend touched $net
            }
            set first 0
        }
        if {$kind ne "dff"} {
            set output [lindex [lmap iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set iterm
            }] 0]
            set previous [odb::dbNet_create $block trial_${group}_$kind]
            $output connect $previous
            lappend touched $previous
        }
        $inst setDoNotTouch 1
        incr joined
    }
}
puts "trial: $joined spares joined in [llength $chosen] groups, [llength [lsort -unique $touched]] nets to route"

# wires of touched nets
foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# clock rules lifted and the trunk held, as in the ECO stage
set clock_rules {}
set held {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    if {[$net getName] eq "core_clk" || [string match clock_trunk_* [$net getName]]} {
        set saved [odb::dbWire_create $block]
        $saved append [$net getWire]
        dict set held [$net getName] $saved
        continue
    }
    lappend clock_rules $net $rule
    $net setNonDefaultRule NULL
}
detailed_route -output_drc $trial_dir/trial_drc.rpt -verbose 1
foreach {net rule} $clock_rules {
    $net setNonDefaultRule $rule
}
set restored 0
dict for {name saved} $held {
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
    [odb::dbWire_create $net] append $saved
    odb::dbWire_destroy $saved
    incr restored
}
check_antennas -report_file $trial_dir/trial_antenna.rpt

set markers 0
if {[file exists $trial_dir/trial_drc.rpt]} {
    set report [open $trial_dir/trial_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
write_db $trial_dir/final.odb
puts [format "trial: %d router markers, %d held clock wires put back, %d s from read to write" \
    $markers $restored [expr {[clock seconds] - $started}]]
