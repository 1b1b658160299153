# Revision 1.4 metal-only ECO on the release 1.3 database
source flow/settings.tcl
set out $::env(ECO14_DIR)
set final $out/final
set top $::env(TOP)
file mkdir $final

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
define_corners SS FF
foreach corner {SS FF} {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
read_db $out/start.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Cells of release 1.3
# Only metal may change, so every cell must end with the type, place and
# orientation that it has here.
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Change list
# Every edit goes into changes.txt as it is made, under the reason given
# before it. Spare cells and the low nets are dont_touch, so each loses the
# mark while it is rewired and gets it back afterwards.
set change_log [open $out/changes.txt w]
puts $change_log "# Revision 1.4 change list on the release 1.3 database, written by eco/release_1_4.tcl"
puts -nonewline $change_log "# Lines: spare CELL MASTER (a spare cell taken), cut INSTANCE/PIN NET, connect INSTANCE/PIN NET, "
puts $change_log "net NAME made, net NAME removed DRIVER; each group follows the reason for it"
set touched {}
set used {}
set marks {}

proc reason {use text} {
    set ::use $use
    puts $::change_log "\n# $use: $text"
}

proc log_change {args} {
    puts $::change_log [join $args " "]
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc pin_net {name pin} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: $name/$pin is not connected"
    }
    return [$iterm getNet]
}

# The only driver of a net
proc net_driver {net} {
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1} {
        error "eco: net [$net getName] has [llength $drivers] drivers"
    }
    return [lindex $drivers 0]
}

proc use_spare {name} {
    set inst [find_inst $name]
    if {![string match spare_* $name]} {
        error "eco: $name is not a spare cell"
    }
    if {![dict exists $::used $name]} {
        dict set ::used $name $::use
        dict set ::marks $name [$inst isDoNotTouch]
        log_change spare $name [[$inst getMaster] getName]
    }
    $inst setDoNotTouch 0
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "eco: net $name already exists"
    }
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    dict set ::touched $name $net
    log_change net $name made
    return $net
}

# Moves a pin onto a net. A pin on its group's low net, or on any other net,
# is cut from it first.
proc move_pin {name pin net} {
    set inst [find_inst $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
    }
    set name [$inst getName]
    set old [$iterm getNet]
    if {$old eq $net} {
        error "eco: $name/$pin is already on [$net getName]"
    }
    if {$old ne "NULL"} {
        set keep [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $keep
        dict set ::touched [$old getName] $old
        log_change cut $name/$pin [$old getName]
    }
    set keep [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $keep
    dict set ::touched [$net getName] $net
    log_change connect $name/$pin [$net getName]
}

# One gate of the flag logic's group on the given input nets, driving a new
# net
proc spare_gate {kind inputs output} {
    set name spare_${::logic_group}_$kind
    use_spare $name
    foreach {pin net} $inputs {
        move_pin $name $pin $net
    }
    set net [new_net $output]
    move_pin $name Y $net
    return $net
}

# Approximate flag
# Bit 46 of the result word is the OR of bits 28:24, taken at the D inputs of
# the output register so that the flag flop loads the word's own count. Group
# 03 stands closest to the five D nets in all. Bit 24 arrives last, so it
# goes through two gates and the other four through four.
set logic_group 03
reason "approximate flag" "OR of the elided count, bits 28:24, at the output register's D inputs"
foreach bit {24 25 26 27 28} {
    set count($bit) [pin_net "u_results.result_tdata\[$bit\]\$_DFFE_PP_" D]
}
set clear_26_28 [spare_gate nor2_0 [list A $count(28) B $count(26)] eco14_count_26_28_clear]
set clear_25_27 [spare_gate nor2_1 [list A $count(27) B $count(25)] eco14_count_25_27_clear]
set any_25_28 [spare_gate nand2_0 [list A $clear_26_28 B $clear_25_27] eco14_count_25_28_set]
set clear_25_28 [spare_gate inv_0 [list A $any_25_28] eco14_count_25_28_clear]
set clear_24 [spare_gate inv_1 [list A $count(24)] eco14_count_24_clear]
set flag [spare_gate nand2_1 [list A $clear_25_28 B $clear_24] eco14_approximate]

# Flag flop
# Group 02's flop moves to the output register's gated clock beside it. All
# of that register's clock gates open on the same move enable. Its QN takes
# the place of the old bit 46 flop's at the port inverter, and that flop stays
# where it is.
reason "approximate flag flop" "loads with the output register and drives the port inverter of bit 46"
set flag_flop spare_02_flop
set flag_clock u_results._0074_
set port_inverter _7678_
set old_flop "u_results.result_tdata\[46\]\$_DFFE_PP_"
if {[pin_net $port_inverter A] ne [pin_net $old_flop QN]} {
    error "eco: $port_inverter is not driven by $old_flop"
}
use_spare $flag_flop
move_pin $flag_flop D $flag
move_pin $flag_flop CLK [find_net $flag_clock]
set flag_n [new_net eco14_approximate_n]
move_pin $flag_flop QN $flag_n
move_pin $port_inverter A $flag_n

# Scan
# The flag flop goes into the link from result_tdata[119], whose flop stands
# beside it on the same gated clock. The link closest to it, between two flops
# of lane 4's result register, misses hold at FF by 9 to 14 ps, because the
# output register's clock arrives after lane 4's there.
reason "scan" "the flag flop goes into a chain link beside it"
set scan_from "u_results.result_tdata\[119\]\$_DFFE_PP_"
set scan_to "g_lane\[3\].u_lane.u_distance.out_id\[1\]\$_DFFE_PP_"
set link [pin_net $scan_from QN]
if {[pin_net $scan_to SI] ne $link} {
    error "eco: $scan_to/SI is not on $scan_from/QN"
}
if {[pin_net $scan_from CLK] ne [find_net $flag_clock]} {
    error "eco: $scan_from is not clocked by $flag_clock"
}
move_pin $flag_flop SI $link
move_pin $scan_to SI $flag_n
move_pin $flag_flop SE [pin_net $scan_from SE]

# Revision
# INFO bits 15:8 go from 0x12 to 0x14. Each bit is a NAND of the INFO decode
# with a tie of its own, so bit 9 moves to a spare low tie and bit 10 to a
# spare high tie of the group nearest the register block. The old ties stay
# in place with open outputs.
set revision_group 10
set revision_pins [dict create 9 {u_regs._1390_ TIEHIx1_ASAP7_75t_L} 10 {u_regs._1391_ TIELOx1_ASAP7_75t_L}]
dict for {bit pin} $revision_pins {
    lassign $pin gate tie
    set tie_pin [net_driver [pin_net $gate B]]
    if {[[[$tie_pin getInst] getMaster] getName] ne $tie} {
        error "eco: INFO bit $bit tie of $gate is not a $tie"
    }
}
reason "INFO bit 9" "revision 0x14 clears it with a spare low tie"
use_spare spare_${revision_group}_tielo
move_pin u_regs._1390_ B [find_net spare_${revision_group}_low]

reason "INFO bit 10" "revision 0x14 sets it with a spare high tie"
use_spare spare_${revision_group}_tiehi
set revision_high [new_net eco14_revision_high]
move_pin spare_${revision_group}_tiehi H $revision_high
move_pin u_regs._1391_ B $revision_high

# Nets left with their driver alone
reason "unused nets" "nets left with their driver alone are removed"
foreach name [lsort [dict keys $touched]] {
    set net [dict get $touched $name]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [lindex [$net getITerms] 0]
        log_change net $name removed [[$driver getInst] getName]/[[$driver getMTerm] getName]
        $driver disconnect
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        odb::dbNet_destroy $net
        dict unset touched $name
    }
}
set touched [dict values $touched]

dict for {name mark} $marks {
    [find_inst $name] setDoNotTouch $mark
}
close $change_log

# Wires
# Only the touched nets are routed again. Every other signal net is held: its
# wire is set aside and its shapes stand in as special wires, which the
# routers treat as fixed, so no wire of an untouched net can move. The grid's
# special wires are not touched at all.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment

foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

proc wire_shapes {wire} {
    set shapes {}
    set walk [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $walk begin $wire
    while {[$walk next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lappend shapes [list via $via {*}[$shape getViaXY]]
        } else {
            set box [$shape getBox]
            lappend shapes [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    odb::delete_dbShape $shape
    odb::delete_dbWireShapeItr $walk
    return $shapes
}

set held {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || $net in $touched} {
        continue
    }
    set shapes [wire_shapes $wire]
    set special [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
        if {[lindex $shape 0] eq "via"} {
            odb::dbSBox_create $special {*}[lrange $shape 1 3] NONE
        } else {
            odb::dbSBox_create $special {*}$shape NONE
        }
    }
    $wire detach
    $net setSpecial
    dict set held $net [list $wire $shapes]
}
puts "eco: [dict size $held] nets held, [llength $touched] nets routed again"

global_route
detailed_route -output_drc $out/drc.rpt

# Held nets get their own wires back, and each must have the shapes it had.
set moved_wires {}
dict for {net saved} $held {
    lassign $saved wire shapes
    $net destroySWires
    $net clearSpecial
    $wire attach $net
    if {[wire_shapes [$net getWire]] ne $shapes} {
        lappend moved_wires [$net getName]
    }
}
if {[llength $moved_wires]} {
    error "eco: the wires of untouched nets changed: [join $moved_wires { }]"
}

if {[file size $out/drc.rpt] > 0} {
    error "eco: the router left violations, listed in $out/drc.rpt"
}

set report [open $out/routed_nets.txt w]
foreach net $touched {
    puts $report [$net getName]
}
close $report

# Frozen cells
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne $now} {
        lappend changed_cells $name
    }
    dict unset start_cells $name
}
lappend changed_cells {*}[dict keys $start_cells]
if {[llength $changed_cells]} {
    error "eco: cells added, removed, resized or moved: [join $changed_cells { }]"
}

# Outputs
# The database and the DEF are written before extraction. The netlist leaves
# out fill and taps.
write_db $final/$top.odb
write_def $final/$top.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $final/$top.v

# Spare table
# Unused cells must still have every input on their group's low net. A used
# cell is marked with the reason that it was taken for.
set spare_mix {}
set handle [open $spare_group_file]
while {[gets $handle line] >= 0} {
    if {[llength $line] == 2} {
        lappend spare_mix {*}$line
    }
}
close $handle
set table [open $final/spare_cells.csv w]
puts $table "# Spare cells of the revision 1.4 database, written by eco/release_1_4.tcl; unused cells have their inputs on the group's spare_NN_low net"
puts $table "instance,cell,group,x_um,y_um,clock,use"
for {set index 0} {$index < $spare_groups} {incr index} {
    set group [format %02d $index]
    set low spare_${group}_low
    foreach {kind master} $spare_mix {
        set name spare_${group}_$kind
        set inst [find_inst $name]
        if {[[$inst getMaster] getName] ne $master} {
            error "spares: $name is [[$inst getMaster] getName], not $master"
        }
        set use [expr {[dict exists $used $name] ? [dict get $used $name] : ""}]
        set clock ""
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            set net [$iterm getNet]
            if {[$mterm getName] eq "CLK"} {
                set clock [$net getName]
            } elseif {$use eq "" && ($net eq "NULL" || [$net getName] ne $low)} {
                error "spares: unused $name/[$mterm getName] is not on $low"
            }
        }
        lassign [$inst getLocation] x y
        puts $table [format "%s,%s,%s,%.3f,%.3f,%s,%s" $name $master $group \
                         [expr {double($x) / $units}] [expr {double($y) / $units}] $clock $use]
    }
}
close $table

# Connectivity
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
set connectivity_report $out/connectivity.rpt
set report [open $connectivity_report w]
puts $report "unrouted_nets [llength $unrouted]"
foreach name $unrouted {
    puts $report "  $name"
}
close $report
if {[info exists ::env(WIRING_CHECK)] && $::env(WIRING_CHECK) ne ""} {
    source $::env(WIRING_CHECK)
}

# Modes and extraction
set ::clock_tree_built 1
set_mode func
read_sdc constraints/func.sdc
set_mode shift
foreach corner {SS FF} {
    define_scene shift_$corner -mode shift -liberty [dict get $corner_libs $corner]
}
read_sdc constraints/shift.sdc
set_mode func
set scenes {SS FF shift_SS shift_FF}

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final/$top.spef
foreach scene $scenes {
    read_spef -corner $scene $final/$top.spef
}

# Reports
# The worst setup and hold path through every rewired net at each scene, in
# full for the new nets, and the worst path of each scene. The spare low nets
# and the revision ties carry constants and are left out.
foreach file {paths.rpt new_paths.rpt} {
    close [open $out/$file w]
}
foreach net $touched {
    set name [$net getName]
    if {[string match spare_*_low $name] || $name eq "eco14_revision_high"} {
        continue
    }
    foreach delay {max min} {
        report_checks -path_delay $delay -through [get_nets $name] -scenes $scenes -format end >> $out/paths.rpt
        if {[string match eco14_* $name]} {
            report_checks -path_delay $delay -through [get_nets $name] -scenes $scenes -fields {cap slew} \
                >> $out/new_paths.rpt
        }
    }
}
report_checks -path_delay max -to [get_ports {result_tdata[46]}] -scenes $scenes -fields {cap slew} > $out/port_46.rpt
report_checks -path_delay max -scenes $scenes -group_path_count 5 > $out/setup.rpt
report_checks -path_delay min -scenes $scenes -group_path_count 5 > $out/hold.rpt
foreach scene $scenes {
    foreach check {setup hold} {
        set delay [dict get {setup max hold min} $check]
        report_checks -path_delay $delay -scenes $scene -format end -group_path_count 1 \
            > $out/slack_${check}_$scene.rpt
    }
}
