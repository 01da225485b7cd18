source flow/block.tcl
read_db $build_dir/5_place.odb

# runaway repair: unconnected buffers worth 3% of the core
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
set master [[ord::get_db] findMaster sg13g2_buf_16]
set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
set count [expr {int(ceil(0.03 * $core_area / $area))}]
for {set i 0} {$i < $count} {incr i} {
    odb::dbInst_create $block $master fault_buffer_$i
}
puts [format "added %d sg13g2_buf_16, %.0f um2" $count [expr {$count * $area}]]

file mkdir build/faults
write_db build/faults/utilization_overfull.odb
