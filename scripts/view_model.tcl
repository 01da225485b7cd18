# One corner per session, because with several loaded every timing model takes the slow corner's
# clock-to-output.
source flow/block.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set libraries [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $libraries $corner] cell_library sram_corner
read_liberty $platform_dir/lib/$cell_library.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_liberty $sram_dir/lib/${macro}_$sram_corner.lib
}
read_db $build_dir/final.odb
read_spef $views/${block_name}_$corner.spef

# mission-mode constraints as handed over
# They have no port drivers, since the model would count the clock port's driving cell into every
# arc. The model sets port delays, loads and derates aside.
read_sdc $views/${block_name}_func.sdc

# timing model
write_timing_model -library_name ${block_name}_$corner -cell_name $block_name $views/work/${block_name}_$corner.lib
set source [open $views/work/${block_name}_$corner.lib]
set model [read $source]
close $source

# supply pins
# write_timing_model lists VDD and VSS as plain inputs. They are made the library's supply pins,
# as in the kit's SRAM models, so that the model and the abstract agree on them.
if {![regexp {nom_voltage\s*:\s*([\d.]+);\n} $model line voltage]} {
    error "view_model: no nominal voltage in the $corner model"
}
set model [string map [list $line "$line  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n"] $model]
foreach {name type} {VDD primary_power VSS primary_ground} {
    set pattern [format {    pin\("%s"\) \{\n[^\}]*\}\n} $name]
    set supply [format "    pg_pin(\"%s\") \{\n      pg_type : %s;\n      voltage_name : %s;\n    \}\n" $name $type $name]
    if {![regsub $pattern $model $supply model]} {
        error "view_model: no $name pin in the $corner model"
    }
}

# write_timing_model ends the cell's area without a semicolon, which strict readers refuse
regsub {(\n\s*area : [\d.]+) *\n} $model "\\1;\n" model

set written [open $views/${block_name}_$corner.lib w]
puts -nonewline $written "/* written by make views */\n$model"
close $written
