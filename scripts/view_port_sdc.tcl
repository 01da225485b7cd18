# One corner per session, because with several corners loaded the clock arrivals can be taken
# from another corner.
source flow/block.tcl
set mode $::env(VIEW_MODE)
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

# constraints as handed over, with their reference pins
set signed_off $views/${block_name}_$mode.sdc
read_sdc $signed_off
set source [open $signed_off]
set lines [split [string trimright [read $source] "\n"] "\n"]
close $source

# clock arrival at each reference pin
# A port delay with -reference_pin counts from the clock's arrival at that pin, the late one for
# -max and the early one for -min, each with the derate. The same arrivals, less the rising edge
# of the clock, make the delays count from the edge at the clock port.
proc reference_arrival {pin_name clock_name side} {
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set edge_time [[sta::find_clock $clock_name] time rise]
    set arrivals {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
        if {$clock eq $clock_name} { lappend arrivals [expr {[$path arrival] - $edge_time}] }
    }
    $paths finish
    if {![llength $arrivals]} {
        error "view_port_sdc: no rising $clock_name arrival at $pin_name"
    }
    return [sta::time_sta_ui [tcl::mathfunc::$side {*}$arrivals]]
}

sta::worst_slack_cmd max
set pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\] -(min|max)( -add_delay)? -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$}
set references [dict create]
set arrivals [dict create]
set rewritten {}
foreach line $lines {
    if {$line eq "# written by make views"} continue
    if {![string match *-reference_pin* $line]} {
        lappend rewritten $line
        continue
    }
    if {![regexp $pattern $line -> command delay clock side add pin ports]} {
        error "view_port_sdc: unread port delay in $signed_off: $line"
    }
    if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
        error "view_port_sdc: $clock has two reference pins in $signed_off"
    }
    dict set references $clock $pin
    if {![dict exists $arrivals $clock $side]} {
        dict set arrivals $clock $side [reference_arrival $pin $clock $side]
    }
    set arrival [dict get $arrivals $clock $side]
    set delay [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
    lappend rewritten [format "%s %.4f -clock \[get_clocks {%s}\] -%s%s %s" $command $delay $clock $side $add $ports]
}
if {![dict size $arrivals]} {
    error "view_port_sdc: no port delay with a reference pin in $signed_off"
}
foreach line $rewritten {
    if {[regexp {get_(pins|cells|nets)} $line]} {
        error "view_port_sdc: $mode at $corner still names an object inside the block: $line"
    }
}

# port-only constraints
set written [open $views/${block_name}_${mode}_$corner.sdc w]
puts $written "# written by make views"
puts $written "# Port delays count from the rising clock edge at the clock port, at the $corner corner. Each is"
puts $written "# the budget plus (inputs) or less (outputs) the arrival of its clock at the register nearest"
puts $written "# the mean arrival at the port registers, late for -max and early for -min:"
foreach clock [lsort [dict keys $arrivals]] {
    set note [format "%s %.4f ns late, %.4f ns early" $clock [dict get $arrivals $clock max] [dict get $arrivals $clock min]]
    puts $written "#   $note"
    lappend notes $note
}
foreach line $rewritten {
    puts $written $line
}
close $written
puts "view_port_sdc: $mode at $corner written with [join $notes {; }]"
