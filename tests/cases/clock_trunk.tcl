# usage: TRUNK_FAULT=cut|narrow openroad -exit -no_init tests/cases/clock_trunk.tcl
# writes build/faults/trunk_cut.odb or build/faults/trunk_narrow.odb from the final database
source flow/block.tcl

set fault $::env(TRUNK_FAULT)
if {$fault ni {cut narrow}} { error "TRUNK_FAULT must be cut or narrow, not $fault" }
read_db $build_dir/final.odb
set block [ord::get_db_block]

# trunk nets and their paths
# Every path of a trunk net is read back as its layer, type, rule and the points and vias along it.
# Patch rectangles are dropped, because the decoder's Tcl binding cannot return them and the clock
# tree check does not read them.
set trunk_rule [[$block findNet core_clk] getNonDefaultRule]
set decoder [odb::dbWireDecoder]
set longest {}
set longest_length 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne $trunk_rule || [$net getWire] eq "NULL"} continue
    set paths {}
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set step {}
        switch $opcode \
            $odb::dbWireDecoder_PATH { lappend paths [list [$decoder getLayer] [$decoder getWireType] NULL {}] } \
            $odb::dbWireDecoder_RULE { lset paths end 2 [$decoder getRule] } \
            $odb::dbWireDecoder_POINT { set step [list point {*}[$decoder getPoint]] } \
            $odb::dbWireDecoder_POINT_EXT { set step [list point {*}[$decoder getPoint_ext]] } \
            $odb::dbWireDecoder_TECH_VIA { set step [list tech_via [$decoder getTechVia]] } \
            $odb::dbWireDecoder_VIA { set step [list via [$decoder getVia]] } \
            $odb::dbWireDecoder_RECT - \
            $odb::dbWireDecoder_ITERM - \
            $odb::dbWireDecoder_BTERM {} \
            default { error "[$net getName]: wire opcode $opcode is not replayed here" }
        if {$step ne ""} { lset paths end 3 [concat [lindex $paths end 3] [list $step]] }
    }
    set wires([$net getName]) $paths

    # the longest segment at the trunk width
    for {set index 0} {$index < [llength $paths]} {incr index} {
        lassign [lindex $paths $index] layer type rule steps
        if {$rule eq "NULL" || [llength $steps] != 2} continue
        lassign $steps first second
        if {[lindex $first 0] ne "point" || [lindex $second 0] ne "point"} continue
        set length [expr {abs([lindex $second 1] - [lindex $first 1]) + abs([lindex $second 2] - [lindex $first 2])}]
        if {$length > $longest_length} {
            set longest_length $length
            set longest [list [$net getName] $index]
        }
    }
}
if {$longest eq ""} { error "no routed trunk segment found" }
lassign $longest name victim

# the wire again, with the segment left out or drawn at the layer's default width
set net [$block findNet $name]
odb::dbWire_destroy [$net getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
for {set index 0} {$index < [llength $wires($name)]} {incr index} {
    lassign [lindex $wires($name) $index] layer type rule steps
    if {$index == $victim} {
        if {$fault eq "cut"} continue
        set rule NULL
        set steps [lmap step $steps {lrange $step 0 2}]
    }
    if {$rule eq "NULL"} {
        $encoder newPath $layer $type
    } else {
        $encoder newPath $layer $type $rule
    }
    foreach step $steps {
        switch [lindex $step 0] {
            point { $encoder addPoint {*}[lrange $step 1 end] }
            tech_via { $encoder addTechVia [lindex $step 1] }
            via { $encoder addVia [lindex $step 1] }
        }
    }
}
$encoder end

set dbu [expr {double([$block getDbUnitsPerMicron])}]
lassign [lindex $wires($name) $victim] layer - - steps
lassign [lindex $steps 0] - x0 y0
lassign [lindex $steps 1] - x1 y1
puts [format "clock_trunk: %s %.1f um of %s on %s, (%.2f, %.2f) to (%.2f, %.2f)" $fault [expr {$longest_length / $dbu}] \
    [$layer getName] $name [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}]]
file mkdir build/faults
write_db build/faults/trunk_$fault.odb
