# usage: openroad -exit -no_init tests/cases/clock_skew.tcl
# writes build/faults/clock_skew.odb from the final database
source flow/block.tcl

read_db $build_dir/final.odb
set block [ord::get_db_block]
set db [ord::get_db]

# the register behind s_axis_tready, found from the port through its output buffers
set net [[$block findBTerm s_axis_tready] getNet]
set register NULL
while {$register eq "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { error "no register found behind s_axis_tready" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*df* $master]} {
        set register $inst
    } elseif {[string match sg13g2_buf_* $master]} {
        set net [[$inst findITerm A] getNet]
    } else {
        error "s_axis_tready comes through $master [$inst getName], not a buffer"
    }
}

# six delay cells ahead of its clock pin
# The cells stand on the register and their nets have no wire, which the extraction takes as no load.
set pin [$register findITerm CLK]
set net [$pin getNet]
set location [$register getLocation]
for {set index 0} {$index < 6} {incr index} {
    set delay [odb::dbInst_create $block [$db findMaster sg13g2_dlygate4sd3_1] clock_skew_delay_$index]
    set delay_net [odb::dbNet_create $block clock_skew_net_$index]
    $delay_net setSigType CLOCK
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $delay_net
    $delay setLocation {*}$location
    $delay setPlacementStatus PLACED
    set net $delay_net
}
$pin disconnect
$pin connect $net
global_connect

puts "clock_skew: [$register getName] clocked through six sg13g2_dlygate4sd3_1"
file mkdir build/faults
write_db build/faults/clock_skew.odb
