source flow/block.tcl
read_db $build_dir/3_scan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_sram} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_sram} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_sram} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]

# strap sizes
# At 1.25 times 100 mW the block draws 116 mA a rail through six taps. A resistive model of this
# mesh under uniform load puts 20 mA into each tap, 16.5 mA at most into a trunk and 0.9 mA at
# most into a Metal5 strap, with 10 mV of drop. A 12 um trunk (1.7 mA/um against 7.2) and 2.4 um
# Metal5 (0.38 mA/um against 0.96) leave room for the SRAM rows drawing more than their share.
set top_pitch [expr {floor($width / 12 / 0.005) * 0.005}]
set trunk_width 12.0
set trunk_spacing 4.0
set feed_width 4.0
set feed_spacing 56.0
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set metal5_width 2.4
set metal5_pitch [expr {8 * $row_height}]

# rail feeds
# The rails rise to narrow TopMetal1 straps 30 um either side of each mark. A via stack fills the
# whole width of the strap above it on Metal2 to Metal4, so keeping these straps narrow keeps
# those tracks free for the crossbar. Each rail crossing carries tens of microamps.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
set feed_offset [expr {$top_pitch - $core_x0 - ($feed_spacing + $feed_width) / 2}]
add_pdn_stripe -grid core -layer TopMetal1 -width $feed_width -spacing $feed_spacing \
    -pitch $top_pitch -offset $feed_offset
# The rows between the outer banks and the core's sides lie beyond the twelfths, so one more
# pair near each side serves them.
set core_width [expr {[$core dx] / double($dbu)}]
foreach center [list 40.0 [expr {$core_width - 40.0}]] {
    add_pdn_stripe -grid core -layer TopMetal1 -width $feed_width -spacing $feed_spacing \
        -pitch $top_pitch -number_of_straps 1 -offset [expr {$center - ($feed_spacing + $feed_width) / 2}]
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# trunks and horizontal straps
# TopMetal1 trunks stand on every twelfth of the width, so the three taps at W/6, W/2 and 5W/6
# are among them. Each pair is centered on its mark, VDD to the west, and runs to the die edge.
# Metal5 carries the current across to the trunks. These form a grid of their own because the
# rails do not connect to them, which the channel repair of a single grid cannot accept.
define_pdn_grid -name trunk -voltage_domains CORE -starts_with POWER
set trunk_offset [expr {$top_pitch - $core_x0 - ($trunk_spacing + $trunk_width) / 2}]
add_pdn_stripe -grid trunk -layer TopMetal1 -width $trunk_width -spacing $trunk_spacing \
    -pitch $top_pitch -offset $trunk_offset -extend_to_boundary
# Each Metal5 strap lies midway between two rails, 0.24 um clear of the rail stacks' Metal5 on
# either side. A strap over a rail put its TopVia1 array across the stack's (TV1.a, TV1.b), and
# one beside a rail came within 0.05 um of the stack's Metal5 (M5.b).
add_pdn_stripe -grid trunk -layer Metal5 -width $metal5_width -spacing [expr {$metal5_pitch / 2 - $metal5_width}] \
    -pitch $metal5_pitch -offset [expr {3.5 * $row_height}]
add_pdn_connect -grid trunk -layers {Metal5 TopMetal1}

# sram grid
# The SRAM supply pins run upright on Metal4 (VDD!, VDDARRAY!, VSS!), so Metal5 straps cross them
# over every macro and join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} \
    -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -spacing 6.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# supply taps
# The chip's TopMetal2 rails cross the block at W/6, W/2 and 5W/6, so each rail has a TopMetal1
# pin there on the north and the south edge and nowhere else.
set top_layer [[ord::get_db_tech] findLayer TopMetal1]
set pin_depth 10.0
foreach net_name {VDD VSS} side {-1 1} {
    set net [$block findNet $net_name]
    set term [$block findBTerm $net_name]
    if {$term eq "NULL"} {
        set term [odb::dbBTerm_create $net $net_name]
    }
    $term setIoType INOUT
    $term setSigType [$net getSigType]
    foreach mark {1 3 5} {
        set center [expr {2 * $mark * $top_pitch + $side * ($trunk_spacing + $trunk_width) / 2}]
        set x0 [expr {round(($center - $trunk_width / 2) * $dbu)}]
        set x1 [expr {round(($center + $trunk_width / 2) * $dbu)}]
        foreach y0 [list 0 [expr {$height - $pin_depth}]] {
            set pin [odb::dbBPin_create $term]
            odb::dbBox_create $pin $top_layer $x0 [expr {round($y0 * $dbu)}] $x1 [expr {round(($y0 + $pin_depth) * $dbu)}]
            $pin setPlacementStatus FIRM
        }
    }
}

# every supply pin reaches a tap
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/4_pdn.odb
