# block and build folder
# BLOCK names the block, ogee_dfa or its six-lane derivative ogee_dfa6, and BUILD its folder.
set block_name ogee_dfa
if {[info exists ::env(BLOCK)]} {
    set block_name $::env(BLOCK)
}
set build_dir build/$block_name
if {[info exists ::env(BUILD)]} {
    set build_dir $::env(BUILD)
}

