source flow/block.tcl
source flow/liberty.tcl
source flow/wires.tcl
source flow/joins.tcl
read_db $build_dir/10_eco.odb
source flow/rc.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# diodes joined below the top layer
# The router can join an SRAM input's diode to the pin's wire only through Metal5, where the
# diode stands away from a crowded pin edge. The pin's own Metal2 to Metal4 wire then counts in
# full against the antenna rule. Each such input gets a second diode under that wire, at its
# point nearest the pin and at least 8 um outside the macro, and the net is routed again. An
# input whose lower-layer wire stays within 8 um of the macro is left as it is.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster sg13g2_antennanp]
set width [$master getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set started [clock seconds]

remove_fillers
global_route -start_incremental
set apart [apart_inputs]
puts "join: [llength $apart] SRAM inputs with no diode or driver joined below $top_layer"
set added {}
set index 0
foreach iterm $apart {
    set net [$iterm getNet]
    set macro [[$iterm getInst] getBBox]
    set pin [$iterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    low_components [$net getWire]
    set roots [lsort -unique [lmap node [nodes_in $pin {Metal2 Metal3 Metal4}] {find $node}]]
    lassign [wire_parts [$net getWire]] segments vias
    set best {}
    set best_distance 1e12
    foreach segment $segments {
        lassign $segment layer x0 y0 x1 y1
        if {$layer ni {Metal2 Metal3 Metal4} || [find "$layer,$x0,$y0"] ni $roots} continue
        set steps [expr {max(1, int((abs($x1 - $x0) + abs($y1 - $y0)) / (2 * $dbu)))}]
        for {set step 0} {$step <= $steps} {incr step} {
            set x [expr {$x0 + ($x1 - $x0) * $step / $steps}]
            set y [expr {$y0 + ($y1 - $y0) * $step / $steps}]
            if {$y > [$macro yMin] - 8 * $dbu && $y < [$macro yMax] + 8 * $dbu} continue
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $x $y]
            }
        }
    }
    if {$best eq ""} {
        puts "join: [$net getName] left as it is, its lower-layer wire stays at the macro"
        continue
    }
    while {[$block findInst join_diode_$index] ne "NULL"} {
        incr index
    }
    set diode [odb::dbInst_create $block $master join_diode_$index]
    lassign $best x y
    $diode setLocation [expr {int($x - $width / 2)}] [expr {int($y - $row_height / 2)}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend added $diode
    puts [format "join: diode on %s at %.2f %.2f um, %.1f um from the pin" [$net getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$best_distance / double($dbu)}]]
}

# legalize the new diodes only
set locked {}
foreach inst [$block getInsts] {
    if {$inst in $added || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach diode $added {
    set net [[$diode findITerm A] getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect

# clock rules lifted and trunk held, as in the ECO stage
set clock_rules {}
set held {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    if {[$rule getName] eq "clock_trunk"} {
        dict set held [$net getName] [wire_geometry [$net getWire]]
        retype_wire $net FIXED
        continue
    }
    lappend clock_rules $net $rule
    $net setNonDefaultRule NULL
}
file delete -force $build_dir/10_join_drc.rpt
detailed_route -output_drc $build_dir/10_join_drc.rpt -verbose 1
foreach {net rule} $clock_rules {
    $net setNonDefaultRule $rule
}
dict for {name before} $held {
    set net [$block findNet $name]
    retype_wire $net ROUTED
    if {[wire_geometry [$net getWire]] ne $before} {
        error "join: the route changed the held net $name"
    }
}

# antennas on the new routes
set antenna_round 0
while {[check_antennas] > 0 && $antenna_round < 3} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $build_dir/10_join_drc.rpt -verbose 1
    incr antenna_round
}

# result
set violations 0
if {[file exists $build_dir/10_join_drc.rpt]} {
    set report [open $build_dir/10_join_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
set antennas [check_antennas -report_file $build_dir/10_join_antenna.rpt]
set after [apart_inputs]
puts [format "join: %d diodes added, %d router markers, %d antenna violations, %d SRAM inputs still apart, %d s" \
    [llength $added] $violations $antennas [llength $after] [expr {[clock seconds] - $started}]]
foreach iterm $after {
    puts "join: still apart [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getNet] getName]"
}
if {$violations > 0 || $antennas > 0} {
    error "join: the route left $violations markers and $antennas antenna violations"
}
write_db $build_dir/10_join.odb
