# Constraints of one mode as they stand on the routed block
source flow/settings.tcl
set top $::env(TOP)
set out $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [dict get $corner_libs SS] {
    read_liberty $lib
}
read_db $::env(FINAL_DIR)/$top.odb
source $platform_dir/setRC.tcl
read_spef $::env(FINAL_DIR)/$top.spef

# The written file has the port budgets resolved against their reference
# pins, so it needs none of the sign-off scripts.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc $out/${top}_$mode.sdc
