# Timing view of the routed block at one corner, and its abstract
source flow/settings.tcl
set top $::env(TOP)
set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set name ${top}_[string tolower $corner]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
}
read_db $::env(FINAL_DIR)/$top.odb
source $platform_dir/setRC.tcl

# The budgets are read on the extracted wires, and the SPEF again after them
# so that the port loads are timed.
read_spef $::env(FINAL_DIR)/$top.spef
set ::clock_tree_built 1
read_sdc $out/work/view.sdc
read_spef $::env(FINAL_DIR)/$top.spef

write_timing_model -library_name $name $out/work/$name.lib

# Abstract
# Signals use every layer up to M7 across the block, so each layer in use is
# blocked whole. The M9 blockage over the supply pins is taken off afterwards.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/work/$top.lef
}
