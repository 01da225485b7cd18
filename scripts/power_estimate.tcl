# usage: ESTIMATE_ODB=DB ESTIMATE_ACTIVITY=build/signoff/BLOCK/activity/activity.tcl \
#     openroad -exit -no_init scripts/power_estimate.tcl
# Peak power of a placed or clock-tree database, on placement parasitics at the slow corner, with
# the activity that a sign-off run wrote for the peak workload. Cells that the database has and the
# signed-off netlist lacks take the activity that the tool propagates to them. It compares layouts
# of one netlist at the same stage and is no sign-off figure.
source flow/liberty.tcl

proc stop {message} {
    puts "power_estimate: FAIL: $message"
    exit 1
}

foreach name {ESTIMATE_ODB ESTIMATE_ACTIVITY} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} { stop "$name is not set or not a file" }
}
read_db $::env(ESTIMATE_ODB)
read_sdc constraints/func.sdc
source flow/rc.tcl
estimate_parasitics -placement

# activity by pin name, as the sign-off sets it
namespace eval ::so {}
source $::env(ESTIMATE_ACTIVITY)
if {[array size ::so::activity] == 0} { stop "no activity in $::env(ESTIMATE_ACTIVITY)" }

report_power -corner slow
