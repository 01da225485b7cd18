# wire geometry and type
# Shared by the ECO stage and the metal-only patch, which both hold the trunk as fixed wiring while
# the router works on other nets.

# geometry
# Every opcode of a wire with its layer, point, via, rectangle, pin or rule, for comparison.
proc wire_geometry {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ops {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $opcode \
            $odb::dbWireDecoder_PATH - \
            $odb::dbWireDecoder_JUNCTION - \
            $odb::dbWireDecoder_SHORT { lappend ops [list path [[$decoder getLayer] getName]] } \
            $odb::dbWireDecoder_POINT { lappend ops [list point {*}[$decoder getPoint]] } \
            $odb::dbWireDecoder_POINT_EXT { lappend ops [list point {*}[$decoder getPoint_ext]] } \
            $odb::dbWireDecoder_TECH_VIA { lappend ops [list via [[$decoder getTechVia] getName]] } \
            $odb::dbWireDecoder_VIA { lappend ops [list via [[$decoder getVia] getName]] } \
            $odb::dbWireDecoder_RECT {
                set index [$decoder getJunctionId]
                lappend ops [list rect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]]
            } \
            $odb::dbWireDecoder_ITERM { lappend ops [list iterm [[$decoder getITerm] getName]] } \
            $odb::dbWireDecoder_BTERM { lappend ops [list bterm [[$decoder getBTerm] getName]] } \
            $odb::dbWireDecoder_RULE { lappend ops [list rule [[$decoder getRule] getName]] }
    }
    return $ops
}

# wire type
# A wire is written again, path by path, with every path of the given type, and must keep its
# geometry. The router leaves FIXED wiring alone and routes other nets clear of it.
proc retype_wire {net type} {
    set block [$net getBlock]
    set before [wire_geometry [$net getWire]]
    set saved [odb::dbWire_create $block]
    $saved append [$net getWire]
    odb::dbWire_destroy [$net getWire]
    set decoder [odb::dbWireDecoder]
    set encoder [odb::dbWireEncoder]
    $decoder begin $saved
    $encoder begin [odb::dbWire_create $net]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set rule {}
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
            && [$decoder peek] == $odb::dbWireDecoder_RULE} {
            $decoder next
            set rule [$decoder getRule]
        }
        switch $opcode \
            $odb::dbWireDecoder_PATH { $encoder newPath [$decoder getLayer] $type {*}$rule } \
            $odb::dbWireDecoder_JUNCTION { $encoder newPath [$decoder getJunctionValue] $type {*}$rule } \
            $odb::dbWireDecoder_SHORT { $encoder newPathShort [$decoder getJunctionValue] [$decoder getLayer] $type {*}$rule } \
            $odb::dbWireDecoder_POINT { $encoder addPoint {*}[$decoder getPoint] } \
            $odb::dbWireDecoder_POINT_EXT { $encoder addPoint {*}[$decoder getPoint_ext] } \
            $odb::dbWireDecoder_VIA { $encoder addVia [$decoder getVia] } \
            $odb::dbWireDecoder_TECH_VIA { $encoder addTechVia [$decoder getTechVia] } \
            $odb::dbWireDecoder_RECT {
                # the rectangle's offsets follow its opcode in the wire's data
                set index [$decoder getJunctionId]
                $encoder addRect {*}[lmap offset {0 1 2 3} {$saved getData [expr {$index + $offset}]}]
            } \
            $odb::dbWireDecoder_ITERM { $encoder addITerm [$decoder getITerm] } \
            $odb::dbWireDecoder_BTERM { $encoder addBTerm [$decoder getBTerm] } \
            default { error "wires: wire opcode $opcode of [$net getName] not handled" }
    }
    $encoder end
    odb::dbWire_destroy $saved
    if {[wire_geometry [$net getWire]] ne $before} {
        error "wires: [$net getName] changed when written as $type"
    }
}
