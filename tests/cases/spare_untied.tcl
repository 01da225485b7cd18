# usage: openroad -exit -no_init tests/cases/spare_untied.tcl
# writes build/faults/spare_untied.odb from the final database
source flow/block.tcl

read_db $build_dir/final.odb
set block [ord::get_db_block]

# first spare NAND input moved from its tie cell to a logic net
set inst [$block findInst spare_g000_nand2]
if {$inst eq "NULL"} { error "no spare_g000_nand2 in $build_dir/final.odb" }
set pin [$inst findITerm A]
set net NULL
foreach candidate [$block getNets] {
    if {[$candidate getSigType] eq "SIGNAL" && [llength [$candidate getITerms]] > 2 && ![$candidate isDoNotTouch]
            && ![string match spare_* [$candidate getName]]} {
        set net $candidate
        break
    }
}
set tie [$pin getNet]
$inst setDoNotTouch 0
$tie setDoNotTouch 0
$pin disconnect
$pin connect $net
$inst setDoNotTouch 1
$tie setDoNotTouch 1
file mkdir build/faults
write_db build/faults/spare_untied.odb
puts "spare_untied: spare_g000_nand2/A moved to [$net getName], written to build/faults/spare_untied.odb"
