source flow/block.tcl
source flow/liberty.tcl
# start
# A full build finishes the database of the diode join stage. A metal-only change on a released
# layout names its patched database instead (FINAL_START, see mk/base.mk).
set start $build_dir/10_join.odb
if {[info exists ::env(FINAL_START)]} {
    set start $::env(FINAL_START)
}
read_db $start

# supplies of every cell
global_connect

# database, netlist and DEF
write_db $build_dir/final.odb
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $build_dir/final.v
write_def $build_dir/final.def

# signal vias in the database
set signal_vias 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
            incr signal_vias
        }
    }
}
puts "final: $signal_vias signal vias in the database"

# stream out
# The technology file is generated under build/ with absolute LEF paths, because KLayout reads a
# .lyt's LEF paths from the DEF's folder and otherwise streams the layout without its vias.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_names {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
file mkdir $build_dir/klayout
set lef_files [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
set gds_files [list $platform_dir/gds/sg13g2_stdcell.gds]
foreach name $sram_names {
    lappend lef_files $sram_dir/lef/$name.lef
    lappend gds_files $sram_dir/gds/$name.gds
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform_dir/sg13g2.lyt \
    --output $build_dir/klayout/$block_name.lyt \
    --lef-files {*}$lef_files \
    --reference-dir [file normalize $build_dir] \
    --map-files $platform_dir/sg13g2.map >@ stdout 2>@ stderr

# The SRAM views hold empty placeholder cells, which the merge is told to accept.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz -rd design_name=$block_name \
    -rd in_def=$build_dir/final.def \
    -rd in_files=[join $gds_files] \
    -rd seal_file= \
    -rd out_file=$build_dir/final.gds \
    -rd tech_file=$build_dir/klayout/$block_name.lyt \
    -rd layer_map=$platform_dir/sg13g2.map \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# vias in the stream
exec klayout -zz -rd gds=$build_dir/final.gds \
    -rd signal_vias=$signal_vias \
    -r flow/layout.py >@ stdout 2>@ stderr
