# spare cells for metal-only changes
# Sourced by the placement stage after global placement. Groups of ten cells are spread over the
# registers, with their sites pulled towards where the registers are dense, so that every register
# has a group within about 150 um. Each group gets its own tie cells, at most eight inputs each, to
# stay inside the kit's fanout limit. Spare flip-flops are kept from the tree builder by their tied
# clock, and get dont_touch only after the tree is built, since a dont_touch flop stops it.
set spare_masters {
    inv sg13g2_inv_2
    buf sg13g2_buf_4
    nand2 sg13g2_nand2_2
    nand3 sg13g2_nand3_1
    nor2 sg13g2_nor2_2
    aoi21 sg13g2_a21oi_2
    oai21 sg13g2_o21ai_1
    mux2 sg13g2_mux2_2
    xor2 sg13g2_xor2_1
    dff sg13g2_dfrbp_1
}
set spare_share 0.02
set spare_reach 150.0
set spare_tie_fanout 8

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# registers and logic cells
# Logic cells are counted as at synthesis, without buffers and tie cells.
set logic_cells 0
set register_points {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_tie* [$master getName]]} {
        incr logic_cells
    }
    if {![$master isSequential]} continue
    set box [$inst getBBox]
    lappend register_points [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set group_count [expr {max(1, round($spare_share * $logic_cells / [dict size $spare_masters]))}]
puts "spares: $logic_cells logic cells, [expr {[llength $register_points] / 2}] registers, $group_count groups planned"

# first sites on a grid over the registers
# The pitch is chosen so that the grid holds about the planned number of occupied points; each
# point starts at the mean of the registers in its square.
set register_sample {}
foreach {x y} $register_points {
    lappend register_sample [list $x $y]
}
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set pitch 200.0
for {set trial 0} {$trial < 20} {incr trial} {
    set squares [dict create]
    foreach point $register_sample {
        lassign $point x y
        set key [list [expr {int($x / $pitch)}] [expr {int($y / $pitch)}]]
        dict lappend squares $key $point
    }
    set occupied 0
    dict for {key points} $squares {
        if {[llength $points] >= 10} { incr occupied }
    }
    if {abs($occupied - $group_count) <= 2} break
    set pitch [expr {$pitch * sqrt(double($occupied) / $group_count)}]
}
set sites {}
dict for {key points} [lsort -stride 2 -index 0 $squares] {
    if {[llength $points] < 10} continue
    set sx 0.0
    set sy 0.0
    foreach point $points {
        lassign $point x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    lappend sites [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}
puts [format "spares: grid pitch %.1f um, %d first sites" $pitch [llength $sites]]

proc nearest_site {x y sites} {
    set best -1
    set best_distance 1e30
    set index 0
    foreach site $sites {
        lassign $site sx sy
        set distance [expr {($x - $sx) * ($x - $sx) + ($y - $sy) * ($y - $sy)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return [list $best [expr {sqrt($best_distance)}]]
}

# sites moved to their registers' centre
for {set round 0} {$round < 8} {incr round} {
    set sums [lrepeat [llength $sites] {0.0 0.0 0}]
    foreach point $register_sample {
        lassign $point x y
        set index [lindex [nearest_site $x $y $sites] 0]
        lassign [lindex $sums $index] sx sy count
        lset sums $index [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
    }
    set index 0
    foreach sum $sums {
        lassign $sum sx sy count
        if {$count > 0} {
            lset sites $index [list [expr {$sx / $count}] [expr {$sy / $count}]]
        }
        incr index
    }
}

# sites on registers
# A centre can fall between units or over a macro, so each site moves to its nearest register.
set snapped {}
foreach site $sites {
    lassign $site sx sy
    set best {}
    set best_distance 1e30
    foreach point $register_sample {
        lassign $point x y
        set distance [expr {($x - $sx) * ($x - $sx) + ($y - $sy) * ($y - $sy)}]
        if {$distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    lappend snapped $best
}
set sites $snapped

# registers out of reach get a group of their own
set added 0
foreach point $register_sample {
    lassign $point x y
    if {[lindex [nearest_site $x $y $sites] 1] > $spare_reach} {
        lappend sites $point
        incr added
    }
}
set farthest 0.0
foreach point $register_sample {
    lassign $point x y
    set farthest [expr {max($farthest, [lindex [nearest_site $x $y $sites] 1])}]
}
puts [format "spares: %d sites, %d added for reach, farthest register %.1f um from a group" [llength $sites] $added $farthest]

# cells
# Each group is laid out over two rows at its site, and detailed placement legalizes it with the
# rest. Every input is tied low, so the flip-flop is held in reset with its clock at 0.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spare_cells {}
set spare_nets {}
set group 0
foreach site [lsort -real -index 1 [lsort -real -index 0 $sites]] {
    lassign $site sx sy
    set prefix [format "spare_g%03d" $group]
    set x [expr {round($sx * $dbu)}]
    set y [expr {round($sy * $dbu)}]
    set half [expr {[dict size $spare_masters] / 2}]
    set offset 0
    set index 0
    set inputs {}
    foreach {kind name} $spare_masters {
        set master [$db findMaster $name]
        if {$master eq "NULL"} { error "spares: no master $name" }
        if {$index == $half} {
            set offset 0
        }
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        set row [expr {$index < $half ? 0 : 1}]
        $inst setLocation [expr {$x + $offset}] [expr {$y + $row * $row_height}]
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + [$master getWidth]}]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        lappend spare_cells $inst
        incr index
    }

    set tie_master [$db findMaster sg13g2_tielo]
    set tie_index 0
    for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie$tie_index]
        $tie setLocation [expr {$x + $offset}] [expr {$y + $tie_index % 2 * $row_height}]
        $tie setPlacementStatus PLACED
        set offset [expr {$offset + ($tie_index % 2) * [$tie_master getWidth]}]
        set net [odb::dbNet_create $block ${prefix}_low$tie_index]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend spare_cells $tie
        lappend spare_nets $net
        incr tie_index
    }
    incr group
}
global_connect

# kept from the repair
foreach inst $spare_cells {
    if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}
foreach net $spare_nets {
    $net setDoNotTouch 1
}
puts "spares: $group groups, [llength $spare_cells] cells with their tie cells"

# plan for the spare check
set plan [open $build_dir/spares_planned.txt w]
foreach inst $spare_cells {
    puts $plan "[$inst getName] [[$inst getMaster] getName]"
}
close $plan
