source flow/block.tcl
set mode $::env(VIEW_MODE)
set views $::env(VIEWS)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

# libraries and parasitics at every corner
# The budgets count from the mean clock arrival at the port registers, and with all three corners
# loaded the reference register is the one nearest that mean at each of them.
set libraries [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
define_corners {*}[dict keys $libraries]
dict for {corner names} $libraries {
    lassign $names cell_library sram_corner
    read_liberty -corner $corner $platform_dir/lib/$cell_library.lib
    foreach macro $sram_macros {
        read_liberty -corner $corner $sram_dir/lib/${macro}_$sram_corner.lib
    }
}
read_db $build_dir/final.odb
dict for {corner names} $libraries {
    read_spef -corner $corner $views/${block_name}_$corner.spef
}

# constraints as signed off
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp $views/work/${block_name}_$mode.sdc

# without the block's drivers
# The integrating level drives the ports with its own cells, so the written constraints keep the
# clocks, case analysis, port budgets, loads and exceptions and leave out set_driving_cell.
set source [open $views/work/${block_name}_$mode.sdc]
set written [open $views/${block_name}_$mode.sdc w]
puts $written "# written by make views"
set drivers 0
foreach line [split [string trimright [read $source] "\n"] "\n"] {
    if {[string match {set_driving_cell *} $line]} {
        incr drivers
        continue
    }
    puts $written $line
}
close $source
close $written
if {$drivers == 0} {
    error "view_sdc: no set_driving_cell in the $mode constraints as written"
}
puts "view_sdc: $mode written without $drivers set_driving_cell lines"
