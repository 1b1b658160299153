# Netlist of the routed block with fill, taps and supply connections
source flow/settings.tcl
set top $::env(TOP)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $::env(FINAL_DIR)/$top.odb
write_verilog -include_pwr_gnd $::env(HANDOFF_DIR)/${top}_physical.v
