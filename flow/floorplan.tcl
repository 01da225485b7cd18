source flow/block.tcl
source flow/liberty.tcl

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $sram_macros {
    read_lef $sram_dir/lef/$macro.lef
}
read_verilog $build_dir/synth.v
link_design $block_name

# tie cells
# Every flop of this kit has a reset pin, and synthesis ties the unused ones to one tie cell. Each
# pin gets a tie cell of its own beside it, ahead of the buffer removal that a shared tie net
# would otherwise defeat.
foreach {cell port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
    set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$port
}
# the new tie cells stand at the origin until the placer takes them to their loads
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus UNPLACED
    }
}

# abc buffers
# Synthesis buffers are dropped here, and placement repair rebuffers the nets it needs.
remove_buffers

# size from the netlist
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[string match sg13g2_df* $name]} {
        set twin [$db findMaster [string map {sg13g2_df sg13g2_sdf} $name]]
        if {$twin ne "NULL"} {
            set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
            set scan_area [expr {$scan_area + $twin_area - $area}]
        }
        incr flops
    }
}

# The tree, hold buffers and timing repair add 15 to 20% to the cell area on this kit, so the
# larger figure is kept in reserve on top of the exact scan growth.
set growth 0.20
set planned_cells [expr {($cell_area + $scan_area) * (1.0 + $growth)}]
set utilization 0.53
puts [format "floorplan: cells %.0f um2, scan %.0f um2 on %d flops, planned %.0f um2, macros %.0f um2" \
    $cell_area $scan_area $flops $planned_cells $macro_area]

# outline
# The die is exactly 3:2 in steps of two rows, and the core is inset by three rows on every side.
set site [[lindex [$db getLibs] 0] findSite CoreSite]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set margin_y [expr {3 * $row_height}]
set margin_x [expr {24 * $site_width}]
proc master_size {name} {
    global db dbu
    set master [$db findMaster $name]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [master_size RM_IHPSG13_1P_512x32_c2_bm_bist] bank_width bank_height
lassign [master_size RM_IHPSG13_1P_256x16_c2_bm_bist] map_width map_height
set banks {}
set maps {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        RM_IHPSG13_1P_512x32_c2_bm_bist { lappend banks $inst }
        RM_IHPSG13_1P_256x16_c2_bm_bist { lappend maps $inst }
    }
}
set lanes [llength $banks]
set north_count [expr {($lanes + 1) / 2}]
set south_count [expr {$lanes / 2}]
set channel_min 60.0
set southwest_clear 100.0
set corner_clear 40.0

# The die is release 1.3's, from the outline row of the pin table, so that the abstract keeps its
# size. The netlist's own target is only reported against it.
set table_file [open flow/pins_$block_name.csv]
set outline [lsearch -inline -glob [split [read $table_file] \n] *,OUTLINE,*]
close $table_file
lassign [lrange [split $outline ,] 6 7] die_width die_height
set core_height [expr {$die_height - 2 * $margin_y}]
set core_width [expr {floor(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
set row_need [expr {$southwest_clear + $corner_clear + $north_count * $bank_width + ($north_count - 1) * $channel_min}]
if {$core_width < $row_need} {
    error "floorplan: the core is narrower than the north bank row"
}
puts [format "floorplan: planned utilization %.2f%% of the release 1.3 core" \
    [expr {100.0 * ($planned_cells + $macro_area) / ($core_width * $core_height)}]]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, %d lanes" \
    $die_width $die_height $core_width $core_height $lanes]

# routing tracks
# The platform's tracks miss the cells' grid, so every lower layer gets the vertical layers' pitch
# in x and the horizontal layers' pitch in y, both from the origin.
set tech [$db getTech]
set x_pitch [expr {double([[$tech findLayer Metal2] getPitch]) / $dbu}]
set y_pitch [expr {double([[$tech findLayer Metal1] getPitch]) / $dbu}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $y_pitch
}
foreach layer {TopMetal1 TopMetal2} {
    set top [$tech findLayer $layer]
    set pitch [expr {double([$top getPitch]) / $dbu}]
    set offset [expr {double([$top getOffset]) / $dbu}]
    make_tracks $layer -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch
}
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

# bank columns
# Banks 0 to north_count-1 stand on the north edge and the rest on the south edge, west to east,
# each centred on an equal share of the core's width.
proc column_center {index count} {
    global core_x0 core_width
    return [expr {$core_x0 + $core_width * (2 * $index + 1) / (2.0 * $count)}]
}
proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

# transition banks
# North banks stand flush with the core's top edge in R0, so their pins face south into the band.
# South banks stand flush with the bottom edge mirrored (MX), so their pins face north.
foreach inst $banks {
    set name [$inst getName]
    regexp {gen_bank\\?\[(\d+)\\?\]} $name -> bank
    if {$bank < $north_count} {
        set x [expr {[column_center $bank $north_count] - $bank_width / 2}]
        set x [expr {max($x, $core_x0 + $corner_clear)}]
        set x [expr {min($x, $core_x1 - $corner_clear - $bank_width)}]
        place_macro -macro_name $name -location [list [snap $x $site_width] [expr {$core_y1 - $bank_height}]] -orientation R0
    } else {
        set column [expr {$bank - $north_count}]
        set x [expr {[column_center $column $south_count] - $bank_width / 2}]
        set x [expr {max($x, $core_x0 + $southwest_clear)}]
        set x [expr {min($x, $core_x1 - $corner_clear - $bank_width)}]
        place_macro -macro_name $name -location [list [snap $x $site_width] $core_y0] -orientation MX
    }
}

# class maps
# Each map stands on the band's center line in its lane's column, a north lane's map mirrored with
# its pins up into the lane and a south lane's map with its pins down, so a column's pair stands
# back to back. The bank pin edges stay free for the arbiters and output registers, and the gaps
# between the columns, about half of the center line, stay open on Metal1 to Metal4 for the
# crossbar wires that cross the band.
# The two maps of a column stand four rows apart, because the Metal4 supply stripes run to the
# macro edge and a VDD! stripe of one would touch a VSS! stripe of the other.
# With as many lanes south as north the rows share their columns. Back to back, a column's pair
# overflowed the global route around the band, so the north map moves west and the south map east
# by half a map width and 10 um, and the pair stands side by side 20 um apart.
set middle [snap [expr {($core_y0 + $core_y1) / 2}] $row_height]
set map_gap [expr {4 * $row_height}]
set map_offset 0.0
if {$north_count == $south_count} {
    set map_offset [expr {$map_width / 2 + 10.0}]
}
foreach inst $maps {
    set name [$inst getName]
    regexp {gen_lane\\?\[(\d+)\\?\]} $name -> lane
    if {$lane < $north_count} {
        set x [expr {[column_center $lane $north_count] - $map_width / 2 - $map_offset}]
        place_macro -macro_name $name -location [list [snap $x $site_width] [expr {$middle + $map_gap / 2}]] -orientation MX
    } else {
        set x [expr {[column_center [expr {$lane - $north_count}] $south_count] - $map_width / 2 + $map_offset}]
        place_macro -macro_name $name -location [list [snap $x $site_width] [expr {$middle - $map_gap / 2 - $map_height}]] -orientation R0
    }
}

# rows clear of the macros
cut_rows -halo_width_x [expr {10 * $site_width}] -halo_width_y $row_height

# pins
source flow/pins.tcl

write_db $build_dir/2_floorplan.odb
