# Synthesis of the block at the slow corner, by gatesyn
source flow/settings.tcl
set top $::env(TOP)
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

read_liberty [dict get $corner_libs SS]
set_dont_use $synth_dont_use
unset_dont_use $clock_gate_cell

# Registers keep their names and stay even where they are constant or equal,
# because the sign-off RTL check pairs them by name.
set_keep_registers
set_register_policy keep
set_design_rules -same_polarity
# The registers of one enable share a gate of up to 64 registers, with a
# tree behind it, in place of a gate for every six or seven registers whose
# clock pins all switch in every cycle of their unit.
set_clock_gating -cells $clock_gate_cell -max_bits 64

# Logic is optimized across module borders, but every cell keeps the path of
# its module, so that the floorplan can size and place each unit.
set_keep_hierarchy -all -across

read_rtl -top $top {*}$::env(RTL)
link_design $top
read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)
# The inner stages and hints guide the equivalence check of the final netlist.
synthesize -effort $synth_effort -stages $out/stages
write_hints $out/hints

write_netlist -flat -paths $out/$top.v
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 -group_path_count 20 > $out/timing.rpt
report_estimate > $out/estimate.rpt
