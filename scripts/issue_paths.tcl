# usage: ISSUE_PATHS_ODB=build/BLOCK/5_place.odb openroad -exit -no_init scripts/issue_paths.tcl
# Worst issue-cycle paths by bank and lane pair, at the slow corner on the flow's estimates:
# the request from a lane's registers to a bank's SRAM inputs, and the grant loop from any lane's
# registers through a bank's arbiter back into a lane's registers. Wire length is the sum of the
# Manhattan distances from each driver pin to the next load pin on the path.
source flow/block.tcl
source flow/liberty.tcl

proc stop {message} {
    puts "issue_paths: FAIL: $message"
    exit 1
}

if {![info exists ::env(ISSUE_PATHS_ODB)]} { stop "ISSUE_PATHS_ODB is not set" }
set odb $::env(ISSUE_PATHS_ODB)
if {![file exists $odb]} { stop "no database $odb" }
read_db $odb
read_sdc constraints/func.sdc
source flow/rc.tcl
if {[llength [get_cells -quiet clock_trunk_buffer_*]]} {
    set_propagated_clock [all_clocks]
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# banks and lane registers
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x32_c2_bm_bist"} continue
    if {![regexp {gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} { stop "bank [$inst getName] has no number" }
    set box [$inst getBBox]
    dict set banks $bank [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set lanes [dict size $banks]
if {$lanes == 0} { stop "no transition bank in $odb" }
set lane_registers {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[regexp {gen_lane\\?\[(\d+)\\?\]\.u_lane\.} $name -> lane]} {
        dict lappend lane_registers $lane [get_cells -of_objects $pin]
    }
}
if {[dict size $lane_registers] != $lanes} { stop "registers found for [dict size $lane_registers] lanes of $lanes" }

proc pin_xy {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
        set bterm [sta::sta_to_db_port $pin]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [$iterm getAvgXY]
}

# wire length and the point farthest from both ends
proc path_shape {path} {
    set points [get_property $path points]
    set xy [lmap point $points {lrange [pin_xy [get_property $point pin]] 1 2}]
    set length 0
    for {set index 1} {$index < [llength $xy]} {incr index} {
        set previous [get_property [lindex $points [expr {$index - 1}]] pin]
        set current [get_property [lindex $points $index] pin]
        if {[get_property $previous direction] eq "output"} {
            lassign [lindex $xy [expr {$index - 1}]] x0 y0
            lassign [lindex $xy $index] x1 y1
            incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        }
    }
    lassign [lindex $xy 0] sx sy
    lassign [lindex $xy end] ex ey
    set far 0
    set far_xy [lindex $xy 0]
    foreach point $xy {
        lassign $point x y
        set distance [expr {min(abs($x - $sx) + abs($y - $sy), abs($x - $ex) + abs($y - $ey))}]
        if {$distance > $far} {
            set far $distance
            set far_xy $point
        }
    }
    return [list $length $far_xy]
}

proc nearest_bank {xy} {
    global banks
    lassign $xy x y
    set best ""
    set best_distance inf
    dict for {bank entry} $banks {
        lassign $entry name bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best_distance} {
            set best $bank
            set best_distance $distance
        }
    }
    return $best
}

proc lane_of {pin} {
    if {[regexp {gen_lane\\?\[(\d+)\\?\]\.u_lane\.} [get_full_name $pin] -> lane]} { return $lane }
    return "-"
}

# requests: lane registers to a bank's SRAM inputs
set rows {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    dict for {bank entry} $banks {
        set sram [lindex $entry 0]
        set inputs [get_pins -quiet -of_objects [get_cells $sram] -filter "direction == input"]
        set paths [find_timing_paths -from [dict get $lane_registers $lane] -to $inputs -path_delay max -scenes slow]
        if {[llength $paths] == 0} continue
        set path [lindex $paths 0]
        lassign [path_shape $path] length far
        lappend rows [list request $bank $lane $lane [get_property $path slack] [expr {double($length) / $::dbu}] \
            [get_full_name [get_property $path endpoint]]]
    }
}

# grants: any lane's registers through an arbiter back to a lane's registers
set all_lanes [concat {*}[dict values $lane_registers]]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set worst {}
    foreach path [find_timing_paths -from $all_lanes -to [dict get $lane_registers $lane] -path_delay max -scenes slow \
            -sort_by_slack -group_path_count 400 -endpoint_path_count 4] {
        set from_lane [lane_of [get_property $path startpoint]]
        lassign [path_shape $path] length far
        set bank [nearest_bank $far]
        set key $bank,$from_lane
        if {![dict exists $worst $key]} {
            dict set worst $key [list grant $bank $from_lane $lane [get_property $path slack] \
                [expr {double($length) / $::dbu}] [get_full_name [get_property $path endpoint]]]
        }
    }
    dict for {key row} $worst {
        lappend rows $row
    }
}
if {[llength $rows] == 0} { stop "no issue path found" }

puts "issue_paths: $odb, slow corner, placement estimates"
puts [format "%-8s %4s %9s %7s %9s %9s  %s" kind bank from_lane to_lane "slack, ns" "wire, um" endpoint]
foreach row [lsort -real -index 4 $rows] {
    lassign $row kind bank from to slack length endpoint
    puts [format "%-8s %4s %9s %7s %9.3f %9.0f  %s" $kind $bank $from $to $slack $length $endpoint]
}
