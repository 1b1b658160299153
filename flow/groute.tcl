# Global route of the placed design and congestion at the channel's west opening
source flow/settings.tcl
source flow/reports.tcl
set out $::env(GROUTE_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
define_corners SS
foreach lib [dict get $corner_libs SS] {
    read_liberty -corner SS $lib
}
read_db $::env(PLACE_DIR)/placed.odb
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
source $::env(FLOORPLAN_DIR)/plan.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment

global_route -guide_file $out/route.guide -congestion_report_file $out/overflow.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
write_stage_reports $out SS setup

# Channel opening
# Every net whose horizontal guides cross the opening's west and east lines
# between the node stacks counts against the tracks of its layer there.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
lassign $opening_y low high
set report [open $out/congestion.rpt w]
puts $report "Channel opening, y $low to $high um"
puts $report [format "%-8s %-6s %8s %8s %8s" x layer nets tracks use]
foreach x $opening_x {
    set line [expr {round($x * $units)}]
    set crossings {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach guide [$net getGuides] {
            set rect [$guide getBox]
            if {[$rect xMin] < $line && [$rect xMax] > $line
                && [$rect yMax] > $low * $units && [$rect yMin] < $high * $units} {
                dict set crossings [[$guide getLayer] getName] $net 1
            }
        }
    }
    foreach layer [lsort [dict keys $crossings]] {
        set routing [$tech findLayer $layer]
        if {[$routing getDirection] ne "HORIZONTAL"} {
            continue
        }
        set tracks [expr {int(($high - $low) * $units / [$routing getPitch])}]
        set nets [dict size [dict get $crossings $layer]]
        puts $report [format "%-8.2f %-6s %8d %8d %7.0f%%" $x $layer $nets $tracks [expr {100.0 * $nets / $tracks}]]
    }
}
close $report
