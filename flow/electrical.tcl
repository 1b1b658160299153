# Slew and capacitance repair after placement

# Share of each limit kept in hand, in percent. Extraction reads long nets
# slower than the estimates: a hold buffer that met the 320 ps limit on global
# routes read 347 ps at sign-off.
set slew_margin 20
set cap_margin 10

# scan_en is constant in functional mode, so timing repair never sees its
# nets and sizes their buffers down freely. Its case analysis is lifted while
# the nets are repaired, because in shift it must still reach every scan flop
# and clock gate within the slew limit.
proc repair_electrical {} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
    set_case_analysis 0 [get_ports scan_en]
}
