source flow/block.tcl
set database $build_dir/5_place.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
read_db $database

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL $message"
}

# outline
set ratio [expr {$die_width / $die_height}]
puts [format "outline: die %.2f x %.2f um (%.4f:1), core %.2f x %.2f um" \
    $die_width $die_height $ratio [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
if {abs($ratio - 1.5) > 0.005} {
    fail [format "outline is %.4f:1, not 3:2" $ratio]
}

# utilization
set cell_area 0.0
set macro_area 0.0
set banks {}
set maps {}
set plain_flops 0
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        switch $name {
            RM_IHPSG13_1P_512x32_c2_bm_bist { lappend banks $inst }
            RM_IHPSG13_1P_256x16_c2_bm_bist { lappend maps $inst }
        }
        continue
    }
    if {[$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_sdf* $name]} {
        incr scan_flops
    } elseif {[string match sg13g2_df* $name] && [string match spare_* [$inst getName]]} {
        incr spare_flops
    } elseif {[string match sg13g2_df* $name]} {
        incr plain_flops
    }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# placement figure of the 53% outline
# The outline holds the cells with a 20% reserve for the tree, hold buffers and repair, so before
# that growth the cells fill (53% - macros) / 1.2 of the core.
set macro_share [expr {100.0 * $macro_area / $core_area}]
set planned [expr {$macro_share + (53.0 - $macro_share) / 1.20}]
set tolerance 2.0
puts [format "utilization: %.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    $utilization $cell_area $macro_area $core_area]
puts [format "utilization: placement figure of the 53%% outline %.2f%% +- %.1f points, %+.2f points" \
    $planned $tolerance [expr {$utilization - $planned}]]
if {abs($utilization - $planned) > $tolerance} {
    fail [format "utilization %.2f%% is outside %.2f%% +- %.1f points" $utilization $planned $tolerance]
}

# macro rows and orientation
# Transition banks stand flush with the north edge in R0 or the south edge in MX, with their
# pins toward the band. Class maps stay inside the band between the bank rows.
set lanes [llength $banks]
if {$lanes < 5 || $lanes > 7 || [llength $maps] != $lanes} {
    fail "[llength $banks] banks and [llength $maps] class maps"
}
set north {}
set south {}
foreach inst $banks {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / $dbu}]
    set y0 [expr {[$box yMin] / $dbu}]
    set x1 [expr {[$box xMax] / $dbu}]
    set y1 [expr {[$box yMax] / $dbu}]
    set orient [$inst getOrient]
    if {abs($y1 - $core_y1) < 0.01} {
        lappend north [list $x0 $x1 [$inst getName]]
        if {$orient ne "R0"} {
            fail "north bank [$inst getName] is $orient, not R0"
        }
    } elseif {abs($y0 - $core_y0) < 0.01} {
        lappend south [list $x0 $x1 [$inst getName]]
        if {$orient ne "MX"} {
            fail "south bank [$inst getName] is $orient, not MX"
        }
    } else {
        fail "bank [$inst getName] is on neither the north nor the south edge"
    }
    if {$x0 < $core_x0 || $x1 > $core_x1} {
        fail "bank [$inst getName] is outside the core"
    }
}
if {[llength $north] != ($lanes + 1) / 2 || [llength $south] != $lanes / 2} {
    fail "[llength $north] banks on the north edge and [llength $south] on the south edge"
}
set band_y0 [expr {$core_y0 + 191.34}]
set band_y1 [expr {$core_y1 - 191.34}]
foreach inst $maps {
    set box [$inst getBBox]
    if {[$box yMin] / $dbu < $band_y0 || [$box yMax] / $dbu > $band_y1} {
        fail "class map [$inst getName] is outside the band between the bank rows"
    }
}

# macro spacing
# Supply stripes run to each macro's edge, so no two macros may touch.
set macros [concat $banks $maps]
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        set dx [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax]) / double($dbu)}]
        set dy [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax]) / double($dbu)}]
        if {max($dx, $dy) < 5.0} {
            fail [format "%s and %s stand %.2f um apart" [[lindex $macros $i] getName] [[lindex $macros $j] getName] [expr {max($dx, $dy)}]]
        }
    }
}

# channels between banks
foreach row [list $north $south] {
    set row [lsort -real -index 0 $row]
    for {set i 1} {$i < [llength $row]} {incr i} {
        set gap [expr {[lindex $row $i 0] - [lindex $row [expr {$i - 1}] 1]}]
        if {$gap < 60.0} {
            fail [format "channel of %.2f um between %s and %s" $gap [lindex $row [expr {$i - 1}] 2] [lindex $row $i 2]]
        }
    }
}

# corner keep-outs
# No macro enters the 100 um square at the southwest corner, where the clock enters, or the
# 40 um squares at the other corners.
set corners [list \
    southwest $core_x0 $core_y0 100.0 \
    southeast $core_x1 $core_y0 40.0 \
    northwest $core_x0 $core_y1 40.0 \
    northeast $core_x1 $core_y1 40.0]
foreach {corner x y clear} $corners {
    set keepout_x0 [expr {min($x, $x + ($x == $core_x0 ? $clear : -$clear))}]
    set keepout_x1 [expr {max($x, $x + ($x == $core_x0 ? $clear : -$clear))}]
    set keepout_y0 [expr {min($y, $y + ($y == $core_y0 ? $clear : -$clear))}]
    set keepout_y1 [expr {max($y, $y + ($y == $core_y0 ? $clear : -$clear))}]
    foreach inst [concat $banks $maps] {
        set box [$inst getBBox]
        if {[$box xMax] / $dbu > $keepout_x0 && [$box xMin] / $dbu < $keepout_x1 &&
            [$box yMax] / $dbu > $keepout_y0 && [$box yMin] / $dbu < $keepout_y1} {
            fail "[$inst getName] enters the $corner keep-out"
        }
    }
}

# pin sides
proc pin_side {term} {
    global die_width die_height dbu
    set box [[lindex [$term getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set distances [list [list west $x] [list east [expr {$die_width - $x}]] \
        [list south $y] [list north [expr {$die_height - $y}]]]
    return [list [lindex [lsort -real -index 1 $distances] 0 0] $x $y]
}
set sides {
    s_axis_* west
    m_axis_* east
    fabric_clk east
    fabric_rst_n east
    scan_* south
    test_mode south
    core_clk south
    core_rst_n south
}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    if {![llength [$term getBPins]]} {
        fail "pin $name is not placed"
        continue
    }
    lassign [pin_side $term] side x y
    set wanted ""
    foreach {pattern edge} $sides {
        if {[string match $pattern $name]} {
            set wanted $edge
            break
        }
    }
    if {$wanted eq ""} {
        fail "pin $name has no planned edge"
    } elseif {$side ne $wanted} {
        fail "pin $name is on the $side edge, not $wanted"
    }
    if {$name in {core_clk core_rst_n} && $x > 50.0} {
        fail [format "pin %s is %.1f um from the southwest corner" $name $x]
    }
}

# supply taps
# Each rail has TopMetal1 pins on the north and south edges at W/6, W/2 and 5W/6 only.
foreach net_name {VDD VSS} {
    set term [$block findBTerm $net_name]
    if {$term eq "NULL"} {
        fail "$net_name has no block pin"
        continue
    }
    set taps {}
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                fail "$net_name pin on [[$box getTechLayer] getName]"
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set edge [expr {[$box yMin] == [$die yMin] ? "south" : ([$box yMax] == [$die yMax] ? "north" : "inside")}]
            set mark [expr {round($x / ($die_width / 6.0))}]
            if {$edge eq "inside" || $mark % 2 != 1 || abs($x - $mark * $die_width / 6.0) > 25.0} {
                fail [format "%s pin at x %.1f um is not a tap" $net_name $x]
            }
            lappend taps "$edge$mark"
        }
    }
    if {[llength [lsort -unique $taps]] != 6} {
        fail "$net_name has [llength [lsort -unique $taps]] taps, not 6"
    }
}

# scan cells
puts "scan: $scan_flops scan flops, $plain_flops plain flops, $spare_flops spare flops kept out of the chains"
if {$scan_flops == 0 || $plain_flops > 0} {
    fail "$plain_flops flops have not been replaced by scan flops"
}

# routing layers
set tech [ord::get_db_tech]
set top [$tech findRoutingLayer [$block getMaxRoutingLayer]]
puts "routing: signals up to [$top getName]"
if {[$top getName] ne "Metal5"} {
    fail "signals may route up to [$top getName], not Metal5"
}

if {[llength $failures]} {
    puts "check_floorplan: FAIL, [llength $failures] findings in $database"
    exit 1
}
puts "check_floorplan: PASS $database"
