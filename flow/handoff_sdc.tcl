set block_name $::env(BLOCK)
set mode $::env(MODE)
source flow/$block_name/setup.tcl
read_db $results/6_final.odb
set ::clock_tree_built 1

# sign-off's parasitics of the corner come first, so that each port's reference register and mean clock
# arrival are resolved as sign-off resolves them
source flow/handoff_parasitics.tcl
read_sdc constraints/$block_name/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $::env(OUT)
