# Release 1.2 change list on the release 1.1 database
# Names of existing cells and nets are those of the 1.1 database. New cells
# are named eco12_*, except the revision ties, which take the names that
# synthesis gives them from the RTL. The database keeps the backslashes of
# escaped names, so a new name with brackets carries them too.

# New gate with its inputs, named NAME and placed near the cell NEAR. Its
# output goes on a new net NAME_y, which is returned.
proc gate {master name near inputs} {
    add_cell $master $name $near
    foreach {pin net} $inputs {
        connect $name $pin $net
    }
    set output [new_net ${name}_y]
    connect $name Y $output
    return $output
}

# Lane field
# Bits 45:42 of each lane's result register take their D from a low tie of
# their own, because synthesis keeps constant registers. Where a bit of the
# lane's index is one, that tie is removed and a high tie takes its site and
# its net. The collector already carries these bits to result_tdata[45:42],
# so nothing else changes. Bit 45 stays low with eight lanes.
proc tie_high {flop name} {
    set net [pin_net $flop D]
    set low [[net_driver $net] getInst]
    if {[[$low getMaster] getName] ne "TIELOx1_ASAP7_75t_L" || [llength [$net getITerms]] != 2} {
        error "change: $flop/D is not on a low tie of its own"
    }
    add_cell TIEHIx1_ASAP7_75t_L $name [$low getName]
    remove_cell [$low getName]
    connect $name H $net
}

tie_high {g_lane[1].u_lane.result_word[42]$_DFFE_PP_} eco12_lane1_bit42_tie
tie_high {g_lane[2].u_lane.result_word[43]$_DFFE_PP_} eco12_lane2_bit43_tie
tie_high {g_lane[3].u_lane.result_word[42]$_DFFE_PP_} eco12_lane3_bit42_tie
tie_high {g_lane[3].u_lane.result_word[43]$_DFFE_PP_} eco12_lane3_bit43_tie
tie_high {g_lane[4].u_lane.result_word[44]$_DFFE_PP_} eco12_lane4_bit44_tie
tie_high {g_lane[5].u_lane.result_word[42]$_DFFE_PP_} eco12_lane5_bit42_tie
tie_high {g_lane[5].u_lane.result_word[44]$_DFFE_PP_} eco12_lane5_bit44_tie
tie_high {g_lane[6].u_lane.result_word[43]$_DFFE_PP_} eco12_lane6_bit43_tie
tie_high {g_lane[6].u_lane.result_word[44]$_DFFE_PP_} eco12_lane6_bit44_tie
tie_high {g_lane[7].u_lane.result_word[42]$_DFFE_PP_} eco12_lane7_bit42_tie
tie_high {g_lane[7].u_lane.result_word[43]$_DFFE_PP_} eco12_lane7_bit43_tie
tie_high {g_lane[7].u_lane.result_word[44]$_DFFE_PP_} eco12_lane7_bit44_tie

# Revision in INFO
# ahb_hrdata loads at the edges where its clock gate opens: reset, a read in
# its wait state, which reads read_address, and any other read, which reads
# ahb_haddr[11:2]. Bits 15:8 hold only counter bits so far, and the counters
# decode other addresses. So each of those bits gains an OR term, INFO's
# decode of the address that the read uses, ANDed with hresetn and its
# revision tie. Flops give only QN, so read_address is decoded from QN.
set read_address_n {}
for {set bit 0} {$bit < 10} {incr bit} {
    lappend read_address_n [pin_net "u_regs.read_address\[$bit\]\$_DFFE_PP_" QN]
}
lassign $read_address_n ra0n ra1n ra2n ra3n ra4n ra5n ra6n ra7n ra8n ra9n
set near {u_regs.read_address[2]$_DFFE_PP_}
set wait0 [gate NOR2xp33_ASAP7_75t_L eco12_info_wait0 $near [list A $ra0n B $ra2n]]
set wait1 [gate AND4x1_ASAP7_75t_L eco12_info_wait1 $near [list A $ra1n B $ra3n C $ra4n D $ra5n]]
set wait2 [gate AND4x1_ASAP7_75t_L eco12_info_wait2 $near [list A $ra6n B $ra7n C $ra8n D $ra9n]]
set wait_hit [gate AND3x1_ASAP7_75t_L eco12_info_wait $near [list A $wait0 B $wait1 C $wait2]]

# Address phase: ahb_haddr[11:2] == 5, taken behind the input buffers
for {set bit 2} {$bit < 12} {incr bit} {
    set haddr($bit) [buffered_port_net "ahb_haddr\[$bit\]"]
}
set bus0 [gate NOR4xp25_ASAP7_75t_L eco12_info_bus0 $near [list A $haddr(3) B $haddr(5) C $haddr(6) D $haddr(7)]]
set bus1 [gate NOR4xp25_ASAP7_75t_L eco12_info_bus1 $near [list A $haddr(8) B $haddr(9) C $haddr(10) D $haddr(11)]]
set bus2 [gate AND2x2_ASAP7_75t_L eco12_info_bus2 $near [list A $haddr(2) B $haddr(4)]]
set bus_hit [gate AND3x1_ASAP7_75t_L eco12_info_bus $near [list A $bus0 B $bus1 C $bus2]]

set waiting_n [pin_net {u_regs.read_waiting$_SDFFE_PP0P_} QN]
set waiting [gate INVx1_ASAP7_75t_L eco12_info_waiting $near [list A $waiting_n]]
set selected [gate AO22x1_ASAP7_75t_L eco12_info_select $near \
                  [list A1 $waiting A2 $wait_hit B1 $waiting_n B2 $bus_hit]]
set info [gate AND2x2_ASAP7_75t_L eco12_info $near [list A $selected B [buffered_port_net hresetn]]]

# Revision 0x12: bit 8+b of ahb_hrdata takes revision bit b
set revision 0x12
for {set bit 0} {$bit < 8} {incr bit} {
    set flop "u_regs.ahb_hrdata\[[expr {8 + $bit}]\]\$_SDFFE_PP0P_"
    if {($revision >> $bit) & 1} {
        set tie "u_regs.g_revision\\\[$bit\\\].g_high.u_tie"
        add_cell TIEHIx1_ASAP7_75t_L $tie $flop
        set level H
    } else {
        set tie "u_regs.g_revision\\\[$bit\\\].g_low.u_tie"
        add_cell TIELOx1_ASAP7_75t_L $tie $flop
        set level L
    }
    set tied [new_net eco12_revision$bit]
    connect $tie $level $tied

    set counter [pin_net $flop D]
    cut $flop D
    set data [gate AO21x1_ASAP7_75t_L eco12_info_bit[expr {8 + $bit}] $flop [list A1 $info A2 $tied B $counter]]
    connect $flop D $data
}
