source flow/block.tcl
source flow/wires.tcl
read_db $build_dir/base/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set started [clock seconds]

proc wire_layers {ops} {
    set layers {}
    foreach op $ops {
        if {[lindex $op 0] in {path via}} { lappend layers [lindex $op 1] }
    }
    return [lsort -unique $layers]
}

# assignment
# Each row names a pin, the net it must be on now and the net it goes to. An empty net_after leaves
# the pin open, an unknown one is created.
set assignment flow/patch_$block_name.csv
set rows {}
set file [open $assignment]
foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string match #* $line] || [string match instance,* $line]} continue
    lappend rows [split $line ,]
}
close $file
if {[llength $rows] == 0} { error "patch: no rows in $assignment" }

# wires before the change
set named {}
foreach row $rows {
    lappend named {*}[lrange $row 2 3]
}
set before [dict create]
foreach net [$block getNets] {
    if {[$net getName] in $named || [$net getWire] eq "NULL"} continue
    dict set before [$net getName] [wire_geometry [$net getWire]]
}

# spares joined as assigned
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

set touched {}
set used {}
foreach row $rows {
    lassign $row inst_name pin net_before net_after
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "patch: no cell $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "patch: $inst_name has no pin $pin" }
    set net [$iterm getNet]
    set current [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {$current ne $net_before} { error "patch: $inst_name/$pin is on '$current', not '$net_before'" }
    $inst setDoNotTouch 0
    if {$net ne "NULL"} {
        $net setDoNotTouch 0
        lappend touched $current
        $iterm disconnect
    }
    if {$net_after ne ""} {
        set net [$block findNet $net_after]
        if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_after] }
        $iterm connect $net
        lappend touched $net_after
    }
    if {[string match spare_* $inst_name]} { lappend used $inst_name }
}
set touched [lsort -unique $touched]
set used [lsort -unique $used]
foreach name $used {
    [$block findInst $name] setDoNotTouch 1
}
puts "patch: [llength $rows] connections, [llength $used] spares used, [llength $touched] nets touched"

# global route of the touched nets
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $build_dir/11_patch_congestion.rpt

# guides moved down to Metal2 and Metal3
# The incremental global route takes every layer up to Metal5 whatever the range set above, so the
# touched nets' guides on Metal4 and Metal5 move to the layer of the same direction below:
# Metal4 to Metal2 (vertical) and Metal5 to Metal3 (horizontal). The masks from Via3 up can then
# stay those of release 1.2.
set lower {Metal4 Metal2 Metal5 Metal3}
set moved_guides 0
foreach name $touched {
    set net [$block findNet $name]
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        set via_layer [[$guide getViaLayer] getName]
        if {![dict exists $lower $layer] && ![dict exists $lower $via_layer]} continue
        set new_layer [expr {[dict exists $lower $layer] ? [dict get $lower $layer] : $layer}]
        set new_via [expr {[dict exists $lower $via_layer] ? [dict get $lower $via_layer] : $via_layer}]
        if {[[$tech findLayer $new_layer] getRoutingLevel] > [[$tech findLayer $new_via] getRoutingLevel]} {
            lassign [list $new_via $new_layer] new_layer new_via
        }
        set box [$guide getBox]
        set congested [$guide isCongested]
        odb::dbGuide_destroy $guide
        odb::dbGuide_create $net [$tech findLayer $new_layer] [$tech findLayer $new_via] $box $congested
        incr moved_guides
    }
}
puts "patch: $moved_guides guides of touched nets moved to Metal2 and Metal3"

# clock rules lifted and the trunk held as fixed wiring, as in the ECO stage
set clock_rules {}
set held {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    if {[$net getName] eq "core_clk" || [string match clock_trunk_* [$net getName]]} {
        if {[$net getWire] eq "NULL" || [$net getName] in $touched} {
            error "patch: the change reached the trunk net [$net getName]"
        }
        dict set held [$net getName] [wire_geometry [$net getWire]]
        retype_wire $net FIXED
        continue
    }
    lappend clock_rules $net $rule
    $net setNonDefaultRule NULL
}

# detailed route
file delete -force $build_dir/11_patch_drc.rpt
detailed_route -output_drc $build_dir/11_patch_drc.rpt -verbose 1
foreach {net rule} $clock_rules {
    $net setNonDefaultRule $rule
}
dict for {name geometry} $held {
    set net [$block findNet $name]
    retype_wire $net ROUTED
    if {[wire_geometry [$net getWire]] ne $geometry} {
        error "patch: the route changed the held net $name"
    }
}
global_connect

# antennas
# A metal-only change adds no diode, so a violation stops the stage.
set antennas [check_antennas -report_file $build_dir/11_patch_antenna.rpt]
set markers 0
if {[file exists $build_dir/11_patch_drc.rpt]} {
    set report [open $build_dir/11_patch_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}

# what the route changed
set moved {}
set moved_layers {}
dict for {name geometry} $before {
    set net [$block findNet $name]
    set now [expr {[$net getWire] eq "NULL" ? {} : [wire_geometry [$net getWire]]}]
    if {$now eq $geometry} continue
    set layers [lsort -unique [concat [wire_layers $now] [wire_layers $geometry]]]
    lappend moved "$name ([join $layers { }])"
    lappend moved_layers {*}$layers
}
set patch_layers {}
set unrouted {}
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        lappend patch_layers {*}[wire_layers [wire_geometry [$net getWire]]]
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted $name
    }
}
puts "patch: touched nets routed on [join [lsort -unique $patch_layers] { }]"
puts "patch: [llength $moved] other nets moved by the router[expr {[llength $moved] ? ": [join $moved {, }]" : ""}]"
puts "patch: layers of moved nets: [join [lsort -unique $moved_layers] { }]"
puts [format "patch: %d router markers, %d antenna violations, %d s from read to write" \
    $markers $antennas [expr {[clock seconds] - $started}]]
if {[llength $unrouted] > 0} {
    error "patch: [llength $unrouted] touched nets have no wire: [join $unrouted {, }]"
}
if {$markers > 0 || $antennas > 0} {
    error "patch: the route is not clean"
}
write_db $build_dir/11_patch.odb
