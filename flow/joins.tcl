# diode joins
# A diode or driver protects an SRAM input's gates only from the layer that joins it to the pin.
# These procedures find the SRAM inputs whose net joins no diode and no driver to the pin below
# the top routing layer, from the wires in the database.
set top_layer Metal5

# segments and vias of a wire
proc wire_parts {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set segments {}
    set vias {}
    set layer ""
    set last ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set last ""
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            set from [expr {$last eq "" ? $point : $last}]
            lappend segments [list $layer {*}$from {*}$point]
            set last $point
        } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            if {$op == $odb::dbWireDecoder_TECH_VIA} {
                set via [$decoder getTechVia]
            } else {
                set via [$decoder getBlockVia]
            }
            lappend vias [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] {*}$last]
            set layer [[$decoder getLayer] getName]
        }
    }
    return [list $segments $vias]
}

# components below the top layer
# Nodes are layer,x,y; a node that lies on a segment of its layer joins it.
proc find {node} {
    while {[dict get $::parent $node] ne $node} {
        set node [dict get $::parent $node]
    }
    return $node
}

proc unite {a b} {
    foreach node [list $a $b] {
        if {![dict exists $::parent $node]} { dict set ::parent $node $node }
    }
    set root_a [find $a]
    set root_b [find $b]
    if {$root_a ne $root_b} { dict set ::parent $root_a $root_b }
}

proc low_components {wire} {
    set ::parent [dict create]
    lassign [wire_parts $wire] segments vias
    set kept [lsearch -all -inline -not -index 0 $segments $::top_layer]
    foreach segment $kept {
        lassign $segment layer x0 y0 x1 y1
        unite "$layer,$x0,$y0" "$layer,$x1,$y1"
    }
    foreach via $vias {
        lassign $via bottom top x y
        if {$::top_layer in [list $bottom $top]} continue
        unite "$bottom,$x,$y" "$top,$x,$y"
    }
    foreach node [dict keys $::parent] {
        lassign [split $node ,] layer x y
        foreach segment $kept {
            lassign $segment on x0 y0 x1 y1
            if {$on eq $layer && $x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)} {
                unite $node "$on,$x0,$y0"
            }
        }
    }
}

# nodes within 0.2 um of a pin
proc nodes_in {box layers} {
    set nodes {}
    foreach node [dict keys $::parent] {
        lassign [split $node ,] layer x y
        if {$layer ni $layers} continue
        if {$x >= [$box xMin] - 200 && $x <= [$box xMax] + 200 && $y >= [$box yMin] - 200 && $y <= [$box yMax] + 200} {
            lappend nodes $node
        }
    }
    return $nodes
}

# SRAM inputs with no diode or driver joined below the top layer
proc apart_inputs {} {
    set apart {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[$net getWire] eq "NULL"} { error "joins: [$net getName] has no wire" }
            set joins {}
            foreach it [$net getITerms] {
                if {[$it isOutputSignal] || [[[$it getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
                    lappend joins $it
                }
            }
            low_components [$net getWire]
            set pin_nodes [nodes_in [$iterm getBBox] {Metal2 Metal3 Metal4}]
            if {[llength $pin_nodes] == 0} {
                error "joins: no wire reaches [$inst getName]/[[$iterm getMTerm] getName]"
            }
            set roots [lsort -unique [lmap node $pin_nodes {find $node}]]
            set joined 0
            foreach it $joins {
                foreach node [nodes_in [$it getBBox] {Metal1 Metal2}] {
                    if {[find $node] in $roots} { set joined 1 }
                }
            }
            if {!$joined} { lappend apart $iterm }
        }
    }
    return $apart
}
