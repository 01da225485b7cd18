# diodes at the SRAM edges
# The SRAM abstracts give each input's gate area, but the router's antenna check sees neither the
# metal inside the macro nor which metal joins a driver to a gate, and the kit's rule counts a
# driver or diode only from the metal that joins it. Each SRAM input therefore gets an
# sg13g2_antennanp on its own net beside the pin, and each cell input that an SRAM output drives
# gets one beside the cell. A net with a diode within 30 um of the pin or cell gets no other, so
# the procedure can run again after any repair that makes new nets at an SRAM edge. The caller
# legalizes the new cells and connects their supplies.
proc place_macro_diodes {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {30 * $dbu}]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set width [$master getWidth]
    set index 0
    set added 0

    # targets: net, the pin or cell served, and the diode's lower left corner
    set targets {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set io [[$iterm getMTerm] getIoType]
            if {$io eq "INPUT"} {
                set pin [$iterm getBBox]
                set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
                set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
                if {$py - [$box yMin] < [$box yMax] - $py} {
                    set y [expr {[$box yMin] - 2 * $row_height}]
                } else {
                    set y [expr {[$box yMax] + $row_height}]
                }
                lappend targets [list $net $px $py [expr {$px - $width / 2}] $y]
            } elseif {$io eq "OUTPUT"} {
                foreach load [$net getITerms] {
                    set cell [$load getInst]
                    if {[[$cell getMaster] isBlock] || ![$load isInputSignal]} continue
                    if {[[$cell getMaster] getType] eq "CORE_ANTENNACELL"} continue
                    set cell_box [$cell getBBox]
                    lappend targets [list $net \
                        [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}] \
                        [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}] \
                        [$cell_box xMax] [$cell_box yMin]]
                }
            }
        }
    }

    foreach target $targets {
        lassign $target net ax ay x y
        set covered 0
        foreach iterm [$net getITerms] {
            set diode [$iterm getInst]
            if {[[$diode getMaster] getType] ne "CORE_ANTENNACELL"} continue
            set box [$diode getBBox]
            set dx [expr {([$box xMin] + [$box xMax]) / 2 - $ax}]
            set dy [expr {([$box yMin] + [$box yMax]) / 2 - $ay}]
            if {abs($dx) + abs($dy) <= $reach} {
                set covered 1
                break
            }
        }
        if {$covered} continue
        while {[$block findInst macro_diode_$index] ne "NULL"} {
            incr index
        }
        set diode [odb::dbInst_create $block $master macro_diode_$index]
        $diode setLocation [expr {int($x)}] [expr {int($y)}]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr added
    }
    puts "diodes: $added added at SRAM edges, [llength $targets] places"
    return $added
}
