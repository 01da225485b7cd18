# usage: NET_SPAN_ODB=DB openroad -exit -no_init scripts/net_span.tcl
# Half-perimeter length of every signal net from its cells' centers, summed by length class, and
# the nets of 300 um and more summed by name with bit indices dropped (unnamed nets by driver).
proc stop {message} {
    puts "net_span: FAIL: $message"
    exit 1
}
if {![info exists ::env(NET_SPAN_ODB)] || ![file isfile $::env(NET_SPAN_ODB)]} { stop "NET_SPAN_ODB is not set or not a file" }
read_db $::env(NET_SPAN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set classes {0 20 50 100 200 500 1000 2000}
set by_class [dict create]
foreach low $classes { dict set by_class $low {0 0.0} }
set by_name [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set xs {}
    set ys {}
    set driver ""
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    }
    if {[llength $xs] < 2} continue
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set low 0
    foreach value $classes { if {$span >= $value} { set low $value } }
    lassign [dict get $by_class $low] count sum
    dict set by_class $low [list [incr count] [expr {$sum + $span}]]
    if {$span < 300} continue

    # name without bit indices
    set name [$net getName]
    if {[regexp {^(_|net\d)} $name]} { set name "driven by $driver" }
    regsub -all {\\?\[\d+\\?\]} $name {[]} name
    regsub {\$_.*} $name {} name
    if {![dict exists $by_name $name]} { dict set by_name $name {0 0.0} }
    lassign [dict get $by_name $name] count sum
    dict set by_name $name [list [incr count] [expr {$sum + $span}]]
}

puts "net_span: $::env(NET_SPAN_ODB)"
puts [format "%-12s %7s %10s" "length um" nets "sum um"]
set total 0.0
dict for {low figures} $by_class {
    puts [format "%-12s %7d %10.0f" ">= $low" {*}$figures]
    set total [expr {$total + [lindex $figures 1]}]
}
puts [format "%-12s %7s %10.0f" total "" $total]
puts ""
puts [format "%-70s %5s %9s" "nets of 300 um and more" nets "sum um"]
set rows {}
dict for {name figures} $by_name { lappend rows [list $name {*}$figures] }
foreach row [lrange [lsort -real -decreasing -index 2 $rows] 0 19] {
    puts [format "%-70s %5d %9.0f" {*}$row]
}
