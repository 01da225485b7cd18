source flow/block.tcl
read_db $build_dir/5_place.odb

# turn the first north bank upside down, so its pins face the die edge
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x32_c2_bm_bist" && [$inst getOrient] eq "R0"} {
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        puts "flipped [$inst getName]"
        break
    }
}

file mkdir build/faults
write_db build/faults/flipped_bank.odb
