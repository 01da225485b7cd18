source flow/block.tcl
source flow/liberty.tcl
read_db $build_dir/4_pdn.odb
utl::teeStringBegin
read_sdc constraints/func.sdc
if {[regexp {not found} [utl::teeStringEnd]]} {
    error "place: a name in the constraints matches nothing"
}
source flow/rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# unconstrained endpoints
# Scan inputs of the flops stay open until the chains are stitched, and an endpoint that a
# set_max_delay bounds has a path, so neither stops the flow.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops
set unconstrained {}
foreach line [split [utl::teeStringEnd] "\n"] {
    if {[regexp {^\s+(\S+/\S+)$} $line -> pin] && ![regexp {/SC[DE]$} $pin]} {
        if {![llength [find_timing_paths -to [sta::find_pin $pin] -path_delay max]]} {
            lappend unconstrained $pin
        }
    }
}
if {[llength $unconstrained]} {
    error "place: unconstrained endpoints [lrange $unconstrained 0 9]"
}

# global placement
global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1
source flow/spares.tcl

# port buffers
# Every port gets a buffer of its own beside its pin. Case analysis hides scan_en and test_mode
# from buffer_ports, so it is lifted for this step. The scan data ports are buffered when the
# chains are stitched.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# electrical repair
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout}
report_worst_slack -max
report_tns -max
report_design_area

write_db $build_dir/5_place.odb
