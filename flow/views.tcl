source flow/block.tcl
set views $::env(VIEWS)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_db $build_dir/final.odb

# abstract
write_abstract_lef -bloat_occupied_layers $views/work/${block_name}_abstract.lef

# parasitics at three corners
# The extraction is the ECO stage's at its sign-off corners: cuts get the technology LEF's
# resistance back, the rules are nominal, and capacitance is scaled by the kit's 12% for slow and
# fast. Typical keeps the nominal values. Each adjust_rc scales the extracted values, not the last
# adjusted ones.
set lef [open $platform_dir/lef/sg13g2_tech.lef]
set cut_resistance [regexp -all -inline {LAYER (\w+)\s+TYPE\s+CUT\s*;\s+RESISTANCE\s+([\d.]+)} [read $lef]]
close $lef
foreach {match layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $views/${block_name}_typ.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $views/${block_name}_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $views/${block_name}_fast.spef
