source flow/block.tcl
source flow/liberty.tcl
read_db $build_dir/5_place.odb
read_sdc constraints/func.sdc
source flow/rc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock domains
# Each register is traced from its clock pin back through clock gates and buffers to a clock port.
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach input [[$iterm getInst] getITerms] {
                if {[[$input getMTerm] getName] in {CLK A}} {
                    set next [$input getNet]
                }
            }
        }
        set net $next
    }
    return ""
}

set registers {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    if {$domain ni {core_clk fabric_clk}} {
        error "stitch: [$inst getName] is clocked from '$domain'"
    }
    dict set registers [$inst getName] $domain
}

# synchronizers
# The stages of one synchronizer stay together in their own order, so a first stage never ends a
# chain and its output feeds only the next stage.
set stages {}
foreach name [dict keys $registers] {
    if {[string match {*u_*sync*stage*} $name]} {
        lappend stages $name
    }
}
set stage_of_net {}
foreach name $stages {
    set q [[[$block findInst $name] findITerm Q] getNet]
    dict set stage_of_net [$q getName] $name
}
set following {}
set first_stages {}
foreach name $stages {
    set d [[[$block findInst $name] findITerm D] getNet]
    if {$d ne "NULL" && [dict exists $stage_of_net [$d getName]]} {
        dict set following [dict get $stage_of_net [$d getName]] $name
    } else {
        lappend first_stages $name
    }
}
set units {}
foreach name [dict keys $registers] {
    if {$name in $stages} continue
    dict set units $name [list $name]
}
foreach name $first_stages {
    set members [list $name]
    while {[dict exists $following [lindex $members end]]} {
        lappend members [dict get $following [lindex $members end]]
    }
    dict set units $name $members
}
puts "stitch: [llength $first_stages] synchronizers with [llength $stages] stages"

# unit positions
proc unit_location {name} {
    global block dbu
    set box [[$block findInst $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# serpentine order
# Units are taken in bands of three rows, west to east and east to west in turn. The direction
# argument runs the bands upward or downward.
set band_height 11.34
proc serpentine {names direction} {
    global band_height
    set keyed {}
    foreach name $names {
        lassign [unit_location $name] x y
        set band [expr {int(floor($y / $band_height))}]
        if {$direction eq "down"} {
            set band [expr {-$band}]
        }
        set key [expr {($band % 2 == 0) ? $x : -$x}]
        lappend keyed [list $band $key $name]
    }
    set ordered {}
    foreach item [lsort -real -index 1 $keyed] {
        lappend ordered $item
    }
    set result {}
    foreach item [lsort -integer -index 0 $ordered] {
        lappend result [lindex $item 2]
    }
    return $result
}

proc unit_count {names} {
    global units
    set count 0
    foreach name $names {
        incr count [llength [dict get $units $name]]
    }
    return $count
}

# chain assignment
# Core registers are cut into seven strips of equal length from west to east. Each chain climbs
# the west half of its strip and comes back down the east half, so that both of its ends lie on
# the south edge with the scan ports.
set core_units {}
set fabric_units {}
dict for {name members} $units {
    if {[dict get $registers $name] eq "core_clk"} {
        lappend core_units [list [lindex [unit_location $name] 0] $name]
    } else {
        lappend fabric_units $name
    }
}
set core_units [lsort -real -index 0 $core_units]
set core_total [unit_count [lmap item $core_units {lindex $item 1}]]
set core_chains 7

set chains {}
set taken 0
set index 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set target [expr {round(double($core_total) * ($chain + 1) / $core_chains)}]
    set strip {}
    while {$index < [llength $core_units] && $taken < $target} {
        set name [lindex $core_units $index 1]
        lappend strip [lindex $core_units $index]
        incr taken [llength [dict get $units $name]]
        incr index
    }
    set half [expr {[llength $strip] / 2}]
    set west [lmap item [lrange $strip 0 [expr {$half - 1}]] {lindex $item 1}]
    set east [lmap item [lrange $strip $half end] {lindex $item 1}]
    lappend chains [concat [serpentine $west up] [serpentine $east down]]
}
lappend chains [serpentine $fabric_units up]

# port buffers
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
proc port_location {bterm} {
    global dbu
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc place_near {inst location} {
    global dbu
    lassign $location x y
    set y [expr {max($y, 12 * $dbu)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# scan outputs off their tie
# The scan outputs were tied low until now, some on the net that also ties the SRAM test inputs.
# A tie cell left with no load goes, and a shared tie net takes a name of its own.
set tied_nets {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_out getNet]
    $scan_out disconnect
    if {$net ni $tied_nets} {
        lappend tied_nets $net
    }
}
foreach net $tied_nets {
    set loads [llength [$net getITerms]]
    if {$loads == 1} {
        odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
        odb::dbNet_destroy $net
    } elseif {$loads == 0} {
        odb::dbNet_destroy $net
    } elseif {[string match scan_out* [$net getName]]} {
        $net rename tie_low
    }
}

# stitching
# Placement gave every input port a buffer, so the chains take scan_en and test_mode behind it.
proc buffered_input {name} {
    global block
    set net [[$block findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm X] getNet]
        }
    }
    return $net
}
set scan_enable [buffered_input scan_en]
set test_enable [buffered_input test_mode]
set gate_master [[ord::get_db] findMaster sg13g2_and2_1]
set lengths {}
set wire 0.0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set input_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    [$input_buffer findITerm A] connect [$scan_in getNet]
    set previous [odb::dbNet_create $block scan_in_buffered_$chain]
    [$input_buffer findITerm X] connect $previous
    place_near $input_buffer [port_location $scan_in]

    set length 0
    set last [lmap value [port_location $scan_in] {expr {$value / double($dbu)}}]
    foreach name [lindex $chains $chain] {
        foreach member [dict get $units $name] {
            set inst [$block findInst $member]
            [$inst findITerm SCE] connect $scan_enable
            [$inst findITerm SCD] connect $previous
            set previous [[$inst findITerm Q] getNet]
            incr length
            set here [unit_location $member]
            set wire [expr {$wire + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
            set last $here
        }
    }
    lappend lengths $length

    # scan_out holds 0 outside test_mode, as in the RTL, so no unreset register shows at the port
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set output_gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
    [$output_gate findITerm A] connect $previous
    [$output_gate findITerm B] connect $test_enable
    set gated [odb::dbNet_create $block scan_out_gated_$chain]
    [$output_gate findITerm X] connect $gated
    place_near $output_gate [port_location $scan_out]
    set output_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$output_buffer findITerm A] connect $gated
    set port_net [odb::dbNet_create $block [$scan_out getName]]
    [$output_buffer findITerm X] connect $port_net
    $scan_out connect $port_net
    place_near $output_buffer [port_location $scan_out]
}
puts [format "stitch: chain lengths %s, %.0f um of scan wire between registers" $lengths $wire]

# every scan register on a chain
set loose 0
foreach name [dict keys $registers] {
    set inst [$block findInst $name]
    if {[[$inst findITerm SCE] getNet] eq "NULL" || [[$inst findITerm SCD] getNet] eq "NULL"} {
        incr loose
    }
}
if {$loose > 0} {
    error "stitch: $loose scan registers are on no chain"
}

# buffering
# The enable now reaches every register, and scan data adds a load to each register output, so
# the new nets are buffered here. The enable is left free so that the shift paths are seen.
global_connect
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

write_db $build_dir/6_stitch.odb
