source flow/block.tcl
source flow/liberty.tcl
source flow/repair.tcl
source flow/diodes.tcl
read_db $build_dir/7_cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/rc.tcl

# spare flip-flops kept from the repair, now that the tree is built
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# sink latency
# Late arrival at the slow corner over every register and SRAM clock pin of a clock, with the
# spread between the earliest and the latest sink.
proc report_sink_latency {clock} {
    set pins [all_registers -clock_pins -clock $clock]
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    puts [format "latency: %s %d sinks, insertion %.3f ns, earliest %.3f ns, skew %.3f ns" \
        $clock [llength $pins] $latest $earliest [expr {$latest - $earliest}]]
}

proc slack {corner side} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

proc report_timing_summary {} {
    foreach corner {slow fast} {
        puts [format "timing: %s setup wns %.3f ns tns %.3f ns, hold wns %.3f ns" $corner \
            [slack $corner max] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]] \
            [slack $corner min]]
    }
    report_sink_latency core_clk
    report_sink_latency fabric_clk
}

# diodes at the SRAM edges, ahead of the first routes
place_macro_diodes
detailed_placement
global_connect

# global route
# Metal2 and Metal3 keep most of their tracks in reserve, because a crowded Metal2 is what slows
# the detailed router on this kit. Signals stay on Metal5 and below.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
file delete -force $build_dir/8_grt_congestion.rpt
global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $build_dir/8_grt_congestion.rpt

# A detailed route of an overflowing design does not converge, so the flow stops here. The router
# writes the congestion report only when overflow is left.
set overflow [file exists $build_dir/8_grt_congestion.rpt]
puts "route: global route overflow [expr {$overflow ? {left, see 8_grt_congestion.rpt} : {none}}]"

# timing on the global routes
# Setup reads worse on global routes than on placement estimates, so the design is repaired once
# more here and the touched nets are routed again incrementally. The estimates carry each layer's
# mean capacitance, while long nets in crowded channels extract up to a third above it, so setup
# is repaired to a margin that covers that spread on the longest paths.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
report_timing_summary
global_route -start_incremental
repair_timing -setup -setup_margin 0.2 -repair_tns 100
remove_repair_chains 0.2
repair_timing -hold -hold_margin 0.08
place_macro_diodes
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/8_grt_congestion.rpt
estimate_parasitics -global_routing
report_timing_summary
report_checks -path_delay max -corner slow -path_group core_clk -fields {slew capacitance fanout}
report_design_area
write_db $build_dir/8_grt.odb

if {[file exists $build_dir/8_grt_congestion.rpt]} {
    error "route: global route overflows, see $build_dir/8_grt_congestion.rpt"
}

# The detailed route takes about an hour, so it is started only when timing is near closure.
set setup_floor -0.5
set slow_setup [slack slow max]
if {$slow_setup < $setup_floor} {
    error [format "route: setup wns %.3f ns at the slow corner is below %.1f ns" $slow_setup $setup_floor]
}

# antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_antennas

# fill
# Plain fill only, placed before detailed routing. Decap cells break M1.b on this kit.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# detailed route
detailed_route -output_drc $build_dir/9_route_drc.rpt -verbose 1

# antennas on the detailed routes
# Wires the router lays differently from the global routes can break the rule again, so diodes
# are added and the touched nets routed again, for a few rounds at most. The fill makes way for
# the diodes and is placed again after them.
set round 0
while {[check_antennas] > 0 && $round < 3} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $build_dir/9_route_drc.rpt -verbose 1
    incr round
}
check_antennas -report_file $build_dir/9_route_antenna.rpt

set violations 0
if {[file exists $build_dir/9_route_drc.rpt]} {
    set report [open $build_dir/9_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
puts "route: $violations detailed route violations"

write_db $build_dir/9_route.odb
