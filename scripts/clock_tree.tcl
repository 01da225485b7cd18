# usage: CLOCK_TREE_ODB=build/BLOCK/7_cts.odb openroad -exit -no_init scripts/clock_tree.tcl
# optional: CLOCK_TREE_MODES="func=constraints/func.sdc shift=..." (the first is the main mode)
source flow/block.tcl

proc stop {message} {
    puts "clock_tree: FAIL: $message"
    exit 1
}

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set odb [env_or CLOCK_TREE_ODB ""]
if {$odb eq "" || ![file isfile $odb]} { stop "no database: set CLOCK_TREE_ODB to a .odb after clock tree synthesis ($odb)" }
set modes [env_or CLOCK_TREE_MODES "func=constraints/func.sdc shift=constraints/shift.sdc capture=constraints/capture.sdc"]
set scene [env_or CLOCK_TREE_SCENE ""]
set clock_name core_clk
set latency_limit 3.0
set skew_limit 0.6
set trunk_factor 2.0
set trunk_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set pin_access_um 3.0

set platform [env_or FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
set kit [env_or PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

if {[catch {read_db $odb} message]} { stop "cannot read $odb: $message" }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# one corner, one mode
if {$scene eq ""} {
    set mode [lindex [split [lindex $modes 0] =] 0]
    set corner slow
} else {
    lassign [split $scene :] mode corner
}
set sdc ""
foreach entry $modes {
    lassign [split $entry =] name file
    if {$name eq $mode} { set sdc $file }
}
if {$sdc eq "" || ![file isfile $sdc]} { stop "no SDC for mode $mode ($sdc)" }
if {![dict exists $cell_corners $corner]} { stop "unknown corner $corner" }
set cell_corner [dict get $cell_corners $corner]
set sram_corner [dict get $sram_corners $corner]

read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
set macros [lsort -unique [lmap inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match RM_IHPSG13_* $master]} continue
    set master
}]]
foreach macro $macros {
    set lib $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
    if {![file isfile $lib]} { stop "no Liberty for $macro at $corner ($lib)" }
    read_liberty $lib
}
if {[catch {read_sdc $sdc} message]} { stop "cannot read $sdc: $message" }

# The SDC's 5% derates model on-chip variation for timing. The tree is judged on its nominal
# delays, so every sink is compared on the same late arrival with derates off.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# parasitics: extracted when the clock nets are routed, else estimated from placement
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" || [string match *clk* [$net getName]]} {
        if {[$net getWire] ne "NULL"} { set routed 1 ; break }
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    set spef [file join [env_or CLOCK_TREE_DIR build/checks/clock_tree] [file rootname [file tail $odb]]_$corner.spef]
    file mkdir [file dirname $spef]
    write_spef $spef
    read_spef $spef
    set parasitics "extracted from routing"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# clock slew of one mode and corner, when called for it below
if {$scene ne ""} {
    set limit [env_or CLOCK_TREE_SLEW_LIMIT ""]
    set clocks [env_or CLOCK_TREE_SLEW_CLOCKS ""]
    set worst 0.0
    set worst_pin ""
    set count 0
    set over 0
    # every pin that a clock reaches: buffers, gates, muxes and clock pins
    foreach pin [get_pins -hierarchical *] {
        set names [lmap clock [get_property $pin clocks] {get_name $clock}]
        if {[llength $names] == 0} continue
        if {$clocks ne "*" && [llength [lmap name $names {expr {$name in $clocks ? $name : [continue]}}]] == 0} continue
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} { stop "no slew at [get_full_name $pin] in $mode at $corner" }
        incr count
        if {$slew > $worst} { set worst $slew ; set worst_pin [get_full_name $pin] }
        if {$slew > $limit} { incr over }
    }
    if {$count == 0} { stop "no clock tree pin found in $mode at $corner" }
    puts [format "SLEW %s %s %d %.3f %.3f %d %s" $mode $corner $count $worst $limit $over $worst_pin]
    exit 0
}

# sinks: every register and SRAM clock pin that the clock reaches
set clock [get_clocks -quiet $clock_name]
if {$clock eq ""} { stop "the SDC of $mode defines no clock $clock_name" }
set sinks [all_registers -clock $clock_name -clock_pins]
if {[llength $sinks] == 0} { stop "$clock_name reaches no register" }
set sram_pins 0
set flop_pins 0
set latest -1e9
set earliest 1e9
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} { stop "no clock arrival at [get_full_name $pin]" }
    set kind flop
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        set kind sram
        incr sram_pins
    } else {
        incr flop_pins
    }
    lappend arrivals($kind) $arrival
    if {$arrival > $latest} { set latest $arrival ; set latest_pin [get_full_name $pin] }
    if {$arrival < $earliest} { set earliest $arrival ; set earliest_pin [get_full_name $pin] }
}
set sram_instances 0
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} { incr sram_instances }
}
if {$sram_pins != $sram_instances} { stop "$clock_name reaches $sram_pins SRAM clock pins of $sram_instances SRAMs" }
set skew [expr {$latest - $earliest}]

# trunk: from the port through single-load buffers to the first branch
set port [$block findBTerm $clock_name]
if {$port eq "NULL"} { stop "no port $clock_name" }
set net [$port getNet]
set trunk {}
while {$net ne "NULL"} {
    lappend trunk $net
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} break
    set next "NULL"
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set next [$iterm getNet] }
    }
    set net $next
}

proc minimum_width {layer} {
    set width [$layer getMinWidth]
    if {$width <= 0} { set width [$layer getWidth] }
    return $width
}

# pin shapes in the layout, {layer xMin yMin xMax yMax} each
proc port_boxes {port} {
    set boxes {}
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc cell_pin_boxes {term} {
    set boxes {}
    set inst [$term getInst]
    lassign [$inst getOrigin] origin_x origin_y
    set orient [$inst getOrient]
    foreach pin [[$term getMTerm] getMPins] {
        foreach box [$pin getGeometry] {
            if {[$box isVia]} continue
            set xs {}
            set ys {}
            foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                switch $orient {
                    R0 { lassign [list $x $y] u v }
                    R90 { lassign [list [expr {-$y}] $x] u v }
                    R180 { lassign [list [expr {-$x}] [expr {-$y}]] u v }
                    R270 { lassign [list $y [expr {-$x}]] u v }
                    MY { lassign [list [expr {-$x}] $y] u v }
                    MX { lassign [list $x [expr {-$y}]] u v }
                    MXR90 { lassign [list $y $x] u v }
                    MYR90 { lassign [list [expr {-$y}] [expr {-$x}]] u v }
                }
                lappend xs [expr {$u + $origin_x}]
                lappend ys [expr {$v + $origin_y}]
            }
            lappend boxes [list [[$box getTechLayer] getName] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
        }
    }
    return $boxes
}

# routed shapes of a net, decoded from its wire
# Each segment is {segment layer width xMin yMin xMax yMax length}, each via {via boxes}. Patch
# rectangles are not decoded, because the Tcl binding of the decoder cannot return them.
proc wire_shapes {net} {
    set rule [$net getNonDefaultRule]
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set shapes {}
    set layer NULL
    set width 0
    set ruled 0
    set last {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $opcode \
            $odb::dbWireDecoder_PATH - \
            $odb::dbWireDecoder_JUNCTION - \
            $odb::dbWireDecoder_SHORT - \
            $odb::dbWireDecoder_VWIRE {
                set layer [$decoder getLayer]
                set width [$layer getWidth]
                set ruled 0
                set last {}
            } \
            $odb::dbWireDecoder_RULE {
                set width [[$decoder getRule] getWidth]
                set ruled 1
            } \
            $odb::dbWireDecoder_POINT - \
            $odb::dbWireDecoder_POINT_EXT {
                if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
                    lassign [$decoder getPoint_ext] x y extension
                } else {
                    lassign [$decoder getPoint] x y
                    set extension [expr {$width / 2}]
                }
                if {[llength $last] == 3} {
                    lassign $last x0 y0 extension0
                    set half [expr {$width / 2}]
                    if {$y0 == $y && $x0 != $x} {
                        lassign [expr {$x0 < $x ? [list $x0 $extension0 $x $extension] : [list $x $extension $x0 $extension0]}] low low_extension high high_extension
                        set box [list [expr {$low - $low_extension}] [expr {$y - $half}] [expr {$high + $high_extension}] [expr {$y + $half}]]
                    } elseif {$x0 == $x && $y0 != $y} {
                        lassign [expr {$y0 < $y ? [list $y0 $extension0 $y $extension] : [list $y $extension $y0 $extension0]}] low low_extension high high_extension
                        set box [list [expr {$x - $half}] [expr {$low - $low_extension}] [expr {$x + $half}] [expr {$high + $high_extension}]]
                    } else {
                        set box [list [expr {min($x0, $x) - $half}] [expr {min($y0, $y) - $half}] [expr {max($x0, $x) + $half}] [expr {max($y0, $y) + $half}]]
                    }
                    set length [expr {abs($x - $x0) + abs($y - $y0)}]
                    lappend shapes [list segment [$layer getName] $width {*}$box $length]
                }
                set last [list $x $y $extension]
            } \
            $odb::dbWireDecoder_VIA - \
            $odb::dbWireDecoder_TECH_VIA {
                set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                lassign $last x y
                set boxes {}
                foreach box [$via getBoxes] {
                    if {[[$box getTechLayer] getType] ne "ROUTING"} continue
                    lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
                lappend shapes [list via $boxes]
                set layer [expr {[$layer getName] eq [[$via getBottomLayer] getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
                set width [$layer getWidth]
                if {$ruled && $rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
                    set width [[$rule getLayerRule $layer] getWidth]
                }
                set last [list $x $y [expr {$width / 2}]]
            }
    }
    return $shapes
}

proc touching {a b} {
    lassign $a layer_a ax0 ay0 ax1 ay1
    lassign $b layer_b bx0 by0 bx1 by1
    return [expr {$layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

proc root {node} {
    while {$::parent($node) != $node} {
        set ::parent($node) $::parent($::parent($node))
        set node $::parent($node)
    }
    return $node
}

# Pins and wires are joined where their shapes touch on one layer, and the boxes of one via or one
# pin are joined to each other. A pin outside the driver's group is open.
proc trunk_net {net} {
    global dbu trunk_factor pin_access_um
    set name [$net getName]
    set pins {}
    set driver ""
    foreach port [$net getBTerms] {
        lappend pins [list "port [$port getName]" [port_boxes $port]]
        if {[$port getIoType] eq "INPUT"} { set driver "port [$port getName]" }
    }
    foreach term [$net getITerms] {
        set label "[[$term getInst] getName]/[[$term getMTerm] getName]"
        lappend pins [list $label [cell_pin_boxes $term]]
        if {[$term isOutputSignal]} { set driver $label }
    }
    foreach pin $pins {
        if {[llength [lindex $pin 1]] == 0} { stop "[lindex $pin 0] on $name has no pin shape" }
    }
    if {$driver eq ""} { stop "$name has no driver" }

    set nodes {}
    set groups {}
    foreach pin $pins {
        set group {}
        foreach box [lindex $pin 1] {
            lappend group [llength $nodes]
            lappend nodes $box
        }
        lappend groups $group
    }
    set pin_count [llength $groups]
    set segments {}
    foreach shape [wire_shapes $net] {
        if {[lindex $shape 0] eq "segment"} {
            lappend segments $shape
            lappend groups [list [llength $nodes]]
            lappend nodes [concat [lindex $shape 1] [lrange $shape 3 6]]
        } else {
            set group {}
            foreach box [lindex $shape 1] {
                lappend group [llength $nodes]
                lappend nodes $box
            }
            if {[llength $group] > 0} { lappend groups $group }
        }
    }
    if {[llength $segments] == 0} {
        return [list [list "$name has no routed segment"] 1 1e9 0.0]
    }

    array unset ::parent
    for {set node 0} {$node < [llength $nodes]} {incr node} { set ::parent($node) $node }
    foreach group $groups {
        foreach node [lrange $group 1 end] { set ::parent([root $node]) [root [lindex $group 0]] }
    }
    set count [llength $nodes]
    for {set i 0} {$i < $count} {incr i} {
        set a [lindex $nodes $i]
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            if {[touching $a [lindex $nodes $j]]} { set ::parent([root $j]) [root $i] }
        }
    }

    set notes {}
    set opens 0
    set driver_root ""
    foreach pin $pins group [lrange $groups 0 [expr {$pin_count - 1}]] {
        if {[lindex $pin 0] eq $driver} { set driver_root [root [lindex $group 0]] }
    }
    foreach pin $pins group [lrange $groups 0 [expr {$pin_count - 1}]] {
        if {[root [lindex $group 0]] ne $driver_root} {
            incr opens
            lappend notes "$name: [lindex $pin 0] is not reached by wire from $driver (open)"
        }
    }

    # width, with narrow pin access allowed within reach of a pin of the net
    set reach [expr {round($pin_access_um * $dbu)}]
    set narrowest 1e9
    set full 0.0
    set stubs 0
    foreach segment $segments {
        lassign $segment - layer width x0 y0 x1 y1 length
        if {$length == 0} continue
        set factor [expr {double($width) / [minimum_width [[ord::get_db_tech] findLayer $layer]]}]
        if {$factor + 1e-6 >= $trunk_factor} {
            set full [expr {$full + $length / double($dbu)}]
            set narrowest [expr {min($narrowest, $factor)}]
            continue
        }
        set access 0
        foreach pin $pins {
            foreach box [lindex $pin 1] {
                lassign $box - px0 py0 px1 py1
                if {$x0 >= $px0 - $reach && $y0 >= $py0 - $reach && $x1 <= $px1 + $reach && $y1 <= $py1 + $reach} { set access 1 }
            }
        }
        if {$access} {
            incr stubs
            continue
        }
        set narrowest [expr {min($narrowest, $factor)}]
        lappend notes [format "%s: %.2f um of %s at %.2f um, %.2f x minimum, from (%.2f, %.2f) to (%.2f, %.2f)" $name \
            [expr {$length / double($dbu)}] $layer [expr {$width / double($dbu)}] $factor \
            [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    }
    lappend notes [format "%s: %d of %d pins reached from %s, %.1f um at full width, %d pin access stubs" $name \
        [expr {$pin_count - $opens}] $pin_count $driver $full $stubs]
    return [list $notes $opens $narrowest $full]
}

set trunk_notes {}
set trunk_fail 0
set trunk_opens 0
set trunk_narrowest 1e9
if {$routed} {
    foreach net $trunk {
        if {[$net getWire] eq "NULL"} {
            lappend trunk_notes "[$net getName] has no routing"
            incr trunk_opens
            continue
        }
        lassign [trunk_net $net] notes opens narrowest
        set trunk_notes [concat $trunk_notes $notes]
        incr trunk_opens $opens
        set trunk_narrowest [expr {min($trunk_narrowest, $narrowest)}]
    }
    if {$trunk_narrowest + 1e-6 < $trunk_factor} { set trunk_fail 1 }
} else {
    foreach net $trunk {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL"} {
            lappend trunk_notes "[$net getName] has no non-default rule"
            set trunk_fail 1
            set trunk_narrowest 1.0
            continue
        }
        foreach name $trunk_layers {
            set layer [$tech findLayer $name]
            set layer_rule [$rule getLayerRule $layer]
            set width [expr {$layer_rule eq "NULL" ? [minimum_width $layer] : [$layer_rule getWidth]}]
            set factor [expr {double($width) / [minimum_width $layer]}]
            set trunk_narrowest [expr {min($trunk_narrowest, $factor)}]
            if {$factor + 1e-6 < $trunk_factor} {
                set trunk_fail 1
                lappend trunk_notes [format "%s: rule %s gives %s %.2f um" [$net getName] [$rule getName] $name [expr {$width / double($dbu)}]]
            }
        }
        lappend trunk_notes "[$net getName]: rule [$rule getName]"
    }
    lappend trunk_notes "the trunk is not routed, so its continuity is not traced"
}

# clock slew limits in any mode
set slew_limits {}
foreach entry $modes {
    lassign [split $entry =] name file
    if {![file isfile $file]} { stop "no SDC for mode $name ($file)" }
    set stream [open $file]
    set text [string map {"\\\n" " "} [read $stream]]
    close $stream
    foreach line [split $text \n] {
        if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} continue
        if {![regexp {\s(\d+\.?\d*)(\s|$)} $line -> value]} { stop "cannot read the value of '$line' in $file" }
        set clocks "*"
        if {[regexp {get_clocks\s+\{?([^\]\}]+)} $line -> listed]} { set clocks [string trim $listed] }
        lappend slew_limits [list $name $value $clocks]
    }
}

# report
set failed 0
puts "clock_tree: $odb, mode $mode, corner $corner, parasitics $parasitics, derates off"
puts [format "clock_tree: %s reaches %d sinks: %d flip-flops and %d SRAM clock pins" $clock_name [llength $sinks] $flop_pins $sram_pins]
foreach kind {flop sram} {
    if {[info exists arrivals($kind)]} {
        puts [format "clock_tree: %-4s latency %.3f to %.3f ns" $kind [tcl::mathfunc::min {*}$arrivals($kind)] [tcl::mathfunc::max {*}$arrivals($kind)]]
    }
}
# skew in its parts: the SRAMs' lead on the latest flop, and the spread of each kind
if {[info exists arrivals(flop)] && [info exists arrivals(sram)]} {
    set flop_max [tcl::mathfunc::max {*}$arrivals(flop)]
    set sram_max [tcl::mathfunc::max {*}$arrivals(sram)]
    puts [format "clock_tree: skew parts: SRAM lead %.3f ns, SRAM spread %.3f ns, flop spread %.3f ns" \
        [expr {$flop_max - $sram_max}] [expr {$sram_max - [tcl::mathfunc::min {*}$arrivals(sram)]}] \
        [expr {$flop_max - [tcl::mathfunc::min {*}$arrivals(flop)]}]]
}
puts [format "%-22s %9s %9s  %s" item measured limit result]
proc row {item measured limit good where} {
    set result [expr {$good ? "pass" : "FAIL"}]
    if {!$good} { incr ::failed }
    puts [format "%-22s %9.3f %9.3f  %s  %s" $item $measured $limit $result $where]
}
row "insertion delay, ns" $latest $latency_limit [expr {$latest <= $latency_limit}] $latest_pin
row "skew, ns" $skew $skew_limit [expr {$skew <= $skew_limit}] "$earliest_pin to $latest_pin"
set trunk_names [join [lmap net $trunk {$net getName}] ", "]
row "trunk width / minimum" [expr {$trunk_narrowest > 1e8 ? 0.0 : $trunk_narrowest}] $trunk_factor [expr {!$trunk_fail}] $trunk_names
if {$routed} {
    row "trunk opens" $trunk_opens 0 [expr {$trunk_opens == 0}] $trunk_names
}
foreach note $trunk_notes { puts "clock_tree:   $note" }

if {[llength $slew_limits] == 0} {
    puts "clock_tree: no mode's SDC sets set_max_transition -clock_path, so clock slew is not measured"
} else {
    set script [info script]
    foreach limit $slew_limits {
        lassign $limit name value clocks
        foreach corner_scene {slow typ fast} {
            set ::env(CLOCK_TREE_SCENE) $name:$corner_scene
            set ::env(CLOCK_TREE_SLEW_LIMIT) $value
            set ::env(CLOCK_TREE_SLEW_CLOCKS) $clocks
            if {[catch {exec openroad -exit -no_init $script 2>@1} output]} {
                puts $output
                stop "clock slew run for $name at $corner_scene did not finish"
            }
            set line [lindex [lmap entry [split $output \n] {expr {[string match "SLEW *" $entry] ? $entry : [continue]}}] end]
            if {$line eq ""} { stop "clock slew run for $name at $corner_scene printed no result" }
            lassign $line - - - count worst - over pin
            row "slew $name $corner_scene, ns" $worst $value [expr {$over == 0}] "$count pins, $over over, worst $pin"
        }
    }
}

if {$failed} { stop "$failed limits exceeded on $odb" }
puts "clock_tree: PASS: $odb"
