source flow/block.tcl
source flow/liberty.tcl
read_db $build_dir/2_floorplan.odb

# scan flops
# Flops take their scan twins here, ahead of the grid, because scan_replace fails on this kit once
# the grid exists. The eight chains are stitched after global placement.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

set block [ord::get_db_block]
set plain 0
set scan 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $name]} {
        incr scan
    } elseif {[string match sg13g2_df* $name]} {
        incr plain
    }
}
puts "scan: $scan scan flops, $plain plain flops left"
if {$plain > 0} {
    error "scan: $plain flops have no scan twin"
}

write_db $build_dir/3_scan.odb
