# usage: DIODE_JOINS_ODB=build/BLOCK/final.odb openroad -exit -no_init scripts/diode_joins.tcl
# A report: each SRAM input whose net joins no diode and no driver to the pin below the top routing
# layer. Such a diode protects the SRAM's gates only from the top layer on, so the pin's own wire
# on lower layers counts in full against the antenna rule. The kit's deck (make antenna-strict)
# judges the ratio; this lists the nets to look at.
proc stop {message} {
    puts "diode_joins: FAIL: $message"
    exit 1
}
if {![info exists ::env(DIODE_JOINS_ODB)]} { stop "DIODE_JOINS_ODB is not set" }
set odb $::env(DIODE_JOINS_ODB)
if {![file exists $odb]} { stop "no database $odb" }
read_db $odb
source flow/joins.tcl

if {[catch {apart_inputs} apart]} { stop $apart }
set checked 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} { incr checked }
    }
}
puts "diode_joins: $checked SRAM inputs, [llength $apart] with no diode or driver joined below $top_layer"
foreach iterm $apart {
    puts "diode_joins: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getNet] getName]"
}
