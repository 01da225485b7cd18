# usage: SRAM_RESET_NETLIST=build/BLOCK/synth.v openroad -exit -no_init scripts/sram_reset_cone.tcl
source flow/block.tcl

proc stop {message} {
    puts "sram_reset_cone: FAIL: $message"
    exit 1
}

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set netlist [env_or SRAM_RESET_NETLIST ""]
if {$netlist eq "" || ![file isfile $netlist]} { stop "no netlist: set SRAM_RESET_NETLIST to a Verilog netlist ($netlist)" }
set top [env_or SRAM_RESET_TOP $block_name]
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set reset_pins {RESET_B SET_B}

# kit views
set platform [env_or FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
set sram [env_or PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram
set views [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $macros {
    lappend views $sram/lef/$macro.lef $sram/lib/${macro}_slow_1p08V_125C.lib
}
foreach view $views {
    if {![file isfile $view]} { stop "missing kit view $view" }
    if {[file extension $view] eq ".lef"} { read_lef $view } else { read_liberty $view }
}

if {[catch {read_verilog $netlist} message]} { stop "cannot read $netlist: $message" }
if {[catch {link_design $top} message]} { stop "cannot link $top: $message" }
set block [ord::get_db_block]

# register cells as Liberty sees them
set register_count 0
foreach cell [all_registers -cells] {
    set master [get_property $cell ref_name]
    if {$master in $macros} continue
    set register($master) 1
    incr register_count
}
if {$register_count == 0} { stop "no register found in $netlist" }

# every SRAM input but the clocks
set sram_count 0
set sram_pins 0
set queue {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $macros} continue
    incr sram_count
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [[$iterm getMTerm] getName]
        if {[get_property [get_lib_pins */$master/$name] is_clock]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} { stop "[$inst getName]/$name is unconnected" }
        incr sram_pins
        if {[info exists reached([$net getName])]} continue
        set reached([$net getName]) "[string map {\\ ""} [$inst getName]]/$name"
        lappend queue $net
    }
}
if {$sram_count == 0} { stop "no instance of $macros in $netlist" }

# backward through combinational cells to the registers, ports, ties and macros
set found {}
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set origin $reached([$net getName])
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[[$inst getMaster] isBlock]} continue
        if {[info exists register([[$inst getMaster] getName])]} {
            if {![info exists register_origin($name)]} {
                set register_origin($name) $origin
                lappend found $inst
            }
            continue
        }
        foreach input [$inst getITerms] {
            if {![$input isInputSignal]} continue
            set next [$input getNet]
            if {$next eq "NULL" || [info exists reached([$next getName])]} continue
            set reached([$next getName]) $origin
            lappend queue $next
        }
    }
}
if {[llength $found] == 0} { stop "no register reaches an SRAM input, so the cone was not traced" }

# A reset pin held at 1 by a tie cell or a constant is inactive. Any other driver, a constant 0
# or an open pin included, makes the register asynchronously reset or set.
proc reset_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "unconnected" }
    if {[$net getSigType] eq "POWER"} { return "" }
    if {[$net getSigType] eq "GROUND"} { return "constant 0" }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        if {[string match sg13g2_tiehi* [[[$driver getInst] getMaster] getName]]} { return "" }
    }
    return [$net getName]
}

set tied 0
set failures {}
foreach inst $found {
    set name [$inst getName]
    set asynchronous {}
    foreach pin $reset_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} continue
        set driver [reset_driver $iterm]
        if {$driver ne ""} { lappend asynchronous "$pin from $driver" }
    }
    if {[llength $asynchronous] == 0} {
        incr tied
        continue
    }
    lappend failures [format "%s (%s), %s, reaches %s" [string map {\\ ""} $name] [[$inst getMaster] getName] [join $asynchronous ", "] $register_origin($name)]
}

# report
puts "sram_reset_cone: $netlist"
puts [format "sram_reset_cone: %d SRAMs, %d input pins traced, %d of %d registers in their cones" \
    $sram_count $sram_pins [llength $found] $register_count]
puts [format "sram_reset_cone: %d with reset and set tied inactive, %d asynchronously reset or set" $tied [llength $failures]]
foreach line $failures {
    puts "sram_reset_cone:   $line"
}
if {[llength $failures] > 0} { stop "[llength $failures] asynchronously reset registers drive SRAM inputs in $netlist" }
puts "sram_reset_cone: PASS: $netlist"
