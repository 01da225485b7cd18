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
# Each map stands in the middle of its lane's half of the band, between the center line and the
# bank row's pin strip, in its lane's column: a north lane's map mirrored with its pins up and a
# south lane's map with its pins down. The lane's cells then pass the map on both sides, and the
# center line stays open on Metal1 to Metal4 for the crossbar wires that cross the band. On the
# center line, a north and a south map stood back to back and walled off 400 to 500 um of it, and
# with lane regions the global route overflowed around that wall.
set bank_strip 60.0
set band_y0 [expr {$core_y0 + $bank_height + $bank_strip}]
set band_y1 [expr {$core_y1 - $bank_height - $bank_strip}]
set middle [snap [expr {($core_y0 + $core_y1) / 2}] $row_height]
foreach inst $maps {
    set name [$inst getName]
    regexp {gen_lane\\?\[(\d+)\\?\]} $name -> lane
    if {$lane < $north_count} {
        set x [expr {[column_center $lane $north_count] - $map_width / 2}]
        set y [expr {($middle + $band_y1 - $map_height) / 2}]
        place_macro -macro_name $name -location [list [snap $x $site_width] [snap $y $row_height]] -orientation MX
    } else {
        set x [expr {[column_center [expr {$lane - $north_count}] $south_count] - $map_width / 2}]
        set y [expr {($middle + $band_y0 - $map_height) / 2}]
        place_macro -macro_name $name -location [list [snap $x $site_width] [snap $y $row_height]] -orientation R0
    }
}

# lane regions
# Each lane takes the column of its class map between the center line and its bank row, north
# lanes above the line and south lanes below it, west to east as their maps stand. The ingress
# distributor takes a strip at the west end of the band beside its pins, and the merge and report
# FIFO a strip at the east end beside theirs. Strips of the bank rows' pin edges, the gap at the
# center line and the channels between the banks stay out of every region, for the arbiters, the
# forward multiplexers, the bank output registers and the logic that several units share.
set ingress_strip 100.0
set merge_density 0.50

# unit members
# A unit's members are its named cells, the tie cell of each member flop, and the logic that it
# alone reads, or that one lane alone drives into that lane, the ingress or the merge. Logic that
# several lanes read or drive stays free.
proc unit_pins {patterns kind} {
    set pins {}
    foreach pattern $patterns {
        foreach cell [get_cells -quiet $pattern] {
            set master [get_property $cell ref_name]
            if {[string match RM_IHPSG13_* $master]} {
                foreach pin [get_pins -of_objects $cell -filter "direction == $kind"] {
                    if {![string match *CLK [get_name $pin]]} { lappend pins $pin }
                }
            } elseif {[string match sg13g2_df* $master]} {
                lappend pins [get_pins -of_objects $cell -filter [expr {$kind eq "input" ? "lib_pin_name == D" : "direction == output"}]]
            } elseif {$kind eq "input" && [string match sg13g2_*lgcp* $master]} {
                lappend pins [get_pins -of_objects $cell -filter "lib_pin_name == GATE"]
            }
        }
    }
    return $pins
}

proc logic_cells {cells} {
    set names {}
    foreach cell $cells {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
        if {[string match _* [$inst getName]]} { lappend names [$inst getName] }
    }
    return $names
}

set units [dict create ingress {*u_ingress.*} merge {*u_merge.* *u_report_fifo.*}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    dict set units lane_$lane [list "*gen_lane\[$lane\].u_lane.*" "*u_xbar.gen_lane_port\[$lane\].*"]
}
set readers [dict create]
set drivers [dict create]
dict for {unit patterns} $units {
    set pins [unit_pins $patterns input]
    if {[llength $pins] == 0} {
        error "floorplan: unit $unit has no register or class map"
    }
    foreach name [logic_cells [get_fanin -to $pins -flat -only_cells]] {
        dict lappend readers $name $unit
    }
    if {![string match lane_* $unit]} continue
    foreach name [logic_cells [get_fanout -from [unit_pins $patterns output] -flat -only_cells]] {
        dict lappend drivers $name $unit
    }
}
set owners [dict create]
dict for {name units_read} $readers {
    set units_read [lsort -unique $units_read]
    set lanes_driving {}
    if {[dict exists $drivers $name]} {
        set lanes_driving [lsort -unique [dict get $drivers $name]]
    }
    set lanes_read [lsearch -all -inline $units_read lane_*]
    if {[llength $units_read] == 1 && [llength $lanes_driving] <= 1 \
            && ([llength $lanes_driving] == 0 || $lanes_driving eq $units_read)} {
        dict set owners $name $units_read
    } elseif {[llength $lanes_driving] == 1 && [llength $lanes_read] <= 1 \
            && ([llength $lanes_read] == 0 || $lanes_read eq $lanes_driving)} {
        dict set owners $name $lanes_driving
    }
}
dict for {name lanes_driving} $drivers {
    set lanes_driving [lsort -unique $lanes_driving]
    if {![dict exists $readers $name] && [llength $lanes_driving] == 1} {
        dict set owners $name $lanes_driving
    }
}

set flop_growth [expr {$scan_area / $flops}]
set unit_members [dict create]
set unit_areas [dict create]
dict for {unit patterns} $units {
    set members {}
    foreach pattern $patterns {
        foreach cell [get_cells -quiet $pattern] {
            set inst [sta::sta_to_db_inst $cell]
            if {[[$inst getMaster] isBlock]} continue
            lappend members $inst
            # tie cell of a member flop
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || ![$iterm isInputSignal]} continue
                foreach driver [$net getITerms] {
                    if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                        lappend members [$driver getInst]
                    }
                }
            }
        }
    }
    dict for {name owner} $owners {
        if {$owner eq $unit} {
            lappend members [$block findInst $name]
        }
    }
    set members [lsort -unique $members]
    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isSequential]} {
            set area [expr {$area + $flop_growth}]
        }
    }
    dict set unit_members $unit $members
    dict set unit_areas $unit $area
}

# region boxes
# A lane's column spans its share of its row between the strips, with its map inside. The merge
# strip is sized at a density of 0.5.
set merge_width [expr {[dict get $unit_areas merge] / $merge_density / ($band_y1 - $band_y0)}]
set lane_x0 [expr {$core_x0 + $ingress_strip}]
set lane_x1 [expr {$core_x1 - $merge_width}]
set unit_boxes [dict create]
dict set unit_boxes ingress [list $core_x0 $band_y0 $lane_x0 $band_y1]
dict set unit_boxes merge [list $lane_x1 $band_y0 $core_x1 $band_y1]
foreach inst $maps {
    regexp {gen_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
    set box [$inst getBBox]
    set map_center [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {$lane < $north_count} {
        set row_lanes [lsort -integer [lmap inst $maps {regexp {gen_lane\\?\[(\d+)\\?\]} [$inst getName] -> other; if {$other < $north_count} {set other} else continue}]]
        set y0 [expr {$middle + $row_height}]
        set y1 $band_y1
    } else {
        set row_lanes [lsort -integer [lmap inst $maps {regexp {gen_lane\\?\[(\d+)\\?\]} [$inst getName] -> other; if {$other >= $north_count} {set other} else continue}]]
        set y0 $band_y0
        set y1 [expr {$middle - $row_height}]
    }
    set count [llength $row_lanes]
    set index [lsearch $row_lanes $lane]
    set width [expr {($lane_x1 - $lane_x0) / $count}]
    set x0 [expr {$lane_x0 + $index * $width}]
    set x1 [expr {$x0 + $width}]
    if {$map_center < $x0 || $map_center > $x1} {
        error "floorplan: class map of lane $lane stands outside its column"
    }
    dict set unit_boxes lane_$lane [list $x0 $y0 $x1 $y1]
}

dict for {unit box} $unit_boxes {
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create $block $unit]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $unit]
    set count 0
    foreach inst [dict get $unit_members $unit] {
        if {[$inst getGroup] ne "NULL"} continue
        $group addInst $inst
        incr count
    }
    puts [format "floorplan: %s region (%.1f %.1f) to (%.1f %.1f), %d cells, %.0f um2 in %.0f um2" \
        $unit $x0 $y0 $x1 $y1 $count [dict get $unit_areas $unit] [expr {($x1 - $x0) * ($y1 - $y0)}]]
}

# rows clear of the macros
cut_rows -halo_width_x [expr {10 * $site_width}] -halo_width_y $row_height

# pins
source flow/pins.tcl

write_db $build_dir/2_floorplan.odb
