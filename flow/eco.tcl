# Timing ECO on the routed database, in both modes at SS and FF
source flow/settings.tcl
source flow/reports.tcl
source flow/margins.tcl
source flow/eco_procs.tcl
set out $::env(ECO_DIR)
set final $::env(FINAL_DIR)
set top $::env(TOP)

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
read_db $::env(ECO_START)
set stage_cells [instance_names]
set ::clock_tree_built 1

# Fill goes back in once the changes are routed.
remove_fillers

# Modes
# The corners SS and FF time the functional mode. The shift mode gets two
# scenes of its own on the same libraries.
set mode_sdc [dict create func $::env(FUNC_SDC) shift constraints/shift.sdc]
set_mode func
read_sdc [dict get $mode_sdc func]
set_mode shift
foreach corner {SS FF} {
    define_scene shift_$corner -mode shift -liberty [dict get $corner_libs $corner]
}
read_sdc [dict get $mode_sdc shift]
set_mode func
set scenes {SS FF shift_SS shift_FF}

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $layout_dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment

# Extraction and timing of the routed wires
# The kit has one set of extraction rules, so every scene reads one file. The
# budgets are read again on the extracted wires, so that the reference pins
# are the registers nearest the mean arrival as routed, and a port load read
# after the SPEF is timed wrongly until the SPEF is read again.
proc time_routed {spef} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach scene $::scenes {
        read_spef -corner $scene $spef
    }
    foreach mode {func shift} {
        read_sdc -mode $mode [dict get $::mode_sdc $mode]
    }
    foreach scene $::scenes {
        read_spef -corner $scene $spef
    }
    foreach mode {func shift} {
        set_mode $mode
        add_bank_hold_margin [dict get $::mode_sdc $mode]
    }
    set_mode func
    bound_port_clears
}

# Violation tables for scripts/eco_changes.py, in ps
proc write_violations {folder} {
    file mkdir $folder
    set scale 1e12

    set table [open $folder/hold.tsv w]
    foreach path_end [find_timing_paths -path_delay min -scenes $::scenes -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max $::eco_hold_target] {
        set pin [$path_end pin]
        puts $table [format "%s %.3f %.3f" [get_full_name $pin] [expr {[$path_end slack] * $scale}] \
                         [get_property $pin slack_max]]
    }
    close $table

    # Setup: the cells along each failing path, weakest drive first in Python.
    # The port buffers are dont_touch and keep their size, so they are left out.
    set block [ord::get_db_block]
    set table [open $folder/setup.tsv w]
    foreach path_end [find_timing_paths -path_delay max -scenes $::scenes -group_path_count 1000 \
                          -endpoint_path_count 1 -slack_max $::eco_setup_target] {
        set endpoint [get_full_name [$path_end pin]]
        set slack [format %.3f [expr {[$path_end slack] * $scale}]]
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin direction] ne "output" || [catch {get_property $pin instance} inst]} {
                continue
            }
            if {[[$block findInst [get_full_name $inst]] isDoNotTouch]} {
                continue
            }
            puts $table "$endpoint [get_full_name $inst] [get_property [get_property $inst liberty_cell] name] $slack"
        }
    }
    close $table

    # Slew and load: the driver of each pin over its limit
    report_check_types -max_slew -max_capacitance -violators -scenes $::scenes > $folder/electrical.rpt
    set table [open $folder/electrical.tsv w]
    set report [open $folder/electrical.rpt]
    while {[gets $report line] >= 0} {
        if {![regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\(VIOLATED\)} $line -> name limit value slack]} {
            continue
        }
        set pins [get_pins -quiet $name]
        if {$pins eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pins] -filter "direction == output"] {
            set inst [get_property $driver instance]
            puts $table "$name [get_full_name $inst] [get_property [get_property $inst liberty_cell] name] $slack"
        }
    }
    close $report
    close $table

    set table [open $folder/masters.txt w]
    foreach cell [get_lib_cells *] {
        puts $table [get_name $cell]
    }
    close $table
}

# Change list of one round
# Each line is "hold PIN CELL ..." for a delay cell before a load pin, or
# "size INSTANCE CELL ..." for a new size of a cell.
proc apply_changes {path round} {
    set block [ord::get_db_block]
    set touched {}
    set moved {}
    set count 0
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        lassign $line kind object cell
        if {$kind eq "hold"} {
            set pin [get_pins -quiet $object]
            if {$pin eq ""} {
                puts "eco: no pin $object, left as it is"
                continue
            }
            set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
            lappend touched $net
            set load [$block findInst [get_full_name [get_property $pin instance]]]
            lassign [$load getLocation] x y
            set units [$block getDbUnitsPerMicron]
            set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
                            -buffer_name eco${round}_hold -net_name eco${round}_hold_net]
            set inst [$block findInst [get_full_name $buffer]]
            lappend moved $inst
            lappend touched {*}[instance_nets $inst]
        } elseif {$kind eq "size"} {
            set inst [$block findInst $object]
            replace_cell [get_cells $object] $cell
            lappend moved $inst
            lappend touched {*}[instance_nets $inst]
        } else {
            error "eco: unknown change '$kind' in $path"
        }
        incr count
    }
    close $file
    return [list $count [lsort -unique $touched] $moved]
}

# Rounds
# Each round times the extracted wires, has scripts/eco_changes.py write its
# change list, applies it and routes the changed nets again. A round without
# changes ends the loop, and its extraction is the final one.
set fast_lib [lsearch -inline [dict get $corner_libs FF] *INVBUF_LVT*]
set slow_lib [lsearch -inline [dict get $corner_libs SS] *INVBUF_LVT*]
# Violations that the route stage left are repaired first.
file copy -force [file dirname $::env(ECO_START)]/drc.rpt $out/drc.rpt
repair_router_violations $out/drc.rpt

for {set round 1} {1} {incr round} {
    time_routed $out/round$round.spef
    file delete $out/round[expr {$round - 1}].spef
    set folder $out/round$round
    write_violations $folder
    if {$round > $eco_rounds} {
        break
    }
    exec python3 scripts/eco_changes.py --folder $folder --round $round \
        --liberty $fast_lib $slow_lib --delay-cells {*}$eco_delay_cells \
        --hold-target $eco_hold_target --setup-keep $eco_setup_keep >@ stdout
    set handle [open $folder/changes.txt]
    set listed [regexp -all -line {^(hold|size) } [read $handle]]
    close $handle
    if {!$listed} {
        break
    }

    global_route -start_incremental
    lassign [apply_changes $folder/changes.txt $round] count touched moved

    legalize $moved

    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $out/drc.rpt

    repair_router_violations $out/drc.rpt
    puts "eco round $round: $count changes, [llength $touched] nets routed again"
}
file copy -force $out/round$round.spef $final/$top.spef
file delete $out/round$round.spef

# Fill and supplies
filler_placement $filler_cells
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# Outputs
# The netlist leaves out fill and taps.
write_added_cells $stage_cells $out/added_cells.txt
write_db $final/$top.odb
write_def $final/$top.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $final/$top.v
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Spare table
# A later fix relies on every group still holding the cells of
# eco/spare_group.txt with their inputs on its low net, so a group that lost
# or changed a cell stops the flow here.
set spare_mix {}
set handle [open $spare_group_file]
while {[gets $handle line] >= 0} {
    if {[llength $line] == 2} {
        lappend spare_mix {*}$line
    }
}
close $handle
set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group kind]} {
        dict set spares $group $kind $inst
    }
}
if {![dict size $spares]} {
    error "spares: the final database holds no spare cell"
}
set table [open $final/spare_cells.csv w]
puts $table "# Spare cells of the final database, written by flow/eco.tcl; inputs on the group's spare_NN_low net, outputs open"
puts $table "instance,cell,group,x_um,y_um,clock"
foreach group [lsort [dict keys $spares]] {
    set low spare_${group}_low
    foreach {kind master} $spare_mix {
        if {![dict exists $spares $group $kind]} {
            error "spares: group $group has lost its $kind"
        }
        set inst [dict get $spares $group $kind]
        if {[[$inst getMaster] getName] ne $master} {
            error "spares: [$inst getName] is [[$inst getMaster] getName], not $master"
        }
        set clock ""
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            set net [$iterm getNet]
            if {[$mterm getName] eq "CLK" && $net ne "NULL"} {
                set clock [$net getName]
            } elseif {[$mterm getName] eq "CLK"} {
                error "spares: [$inst getName] has no clock"
            } elseif {$net eq "NULL" || [$net getName] ne $low} {
                error "spares: [$inst getName]/[$mterm getName] is not on $low"
            }
        }
        lassign [$inst getLocation] x y
        puts $table [format "%s,%s,%s,%.3f,%.3f,%s" [$inst getName] $master $group \
                         [expr {double($x) / $units}] [expr {double($y) / $units}] $clock]
    }
}
close $table
puts "spares: [dict size $spares] groups in the final database"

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
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set use [[$iterm getMTerm] getSigType]
        if {$use ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $use} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
set connectivity_report $out/connectivity.rpt
set report [open $connectivity_report w]
puts $report "unrouted_nets [llength $unrouted]"
foreach name $unrouted {
    puts $report "  $name"
}
puts $report "unconnected_supply_pins [llength $unconnected]"
foreach name $unconnected {
    puts $report "  $name"
}
close $report

# The layout tool's own wiring check, where the make include names one, adds
# its count of opens and dead ends to the same report.
if {[info exists ::env(WIRING_CHECK)] && $::env(WIRING_CHECK) ne ""} {
    source $::env(WIRING_CHECK)
}

# Reports
foreach mode {func shift} {
    set_mode $mode
    remove_bank_hold_margin
}
set_mode func
check_setup -verbose > $out/check_setup.rpt
report_checks -path_delay max -scenes $scenes -group_path_count 5 > $out/setup.rpt
report_checks -path_delay min -scenes $scenes -group_path_count 5 > $out/hold.rpt
foreach scene $scenes {
    foreach check {setup hold} {
        set delay [dict get {setup max hold min} $check]
        report_checks -path_delay $delay -scenes $scene -format end -group_path_count 1 \
            > $out/slack_${check}_$scene.rpt
    }
}
report_check_types -max_slew -max_capacitance -violators -scenes $scenes

# Clock skew and insertion delay
foreach corner {SS FF} {
    foreach clock {clk hclk} {
        set file $out/clock_${clock}_$corner.rpt
        report_clock_skew -setup -clock $clock -corner $corner -digits 2 > $file
        report_clock_skew -hold -clock $clock -corner $corner -digits 2 >> $file
        report_clock_latency -clock $clock -corner $corner -digits 2 >> $file
    }
}
