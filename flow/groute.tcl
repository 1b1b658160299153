# Global route of the placed design and the use of its cut lines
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
read_sdc $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
source $::env(FLOORPLAN_DIR)/plan.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment

global_route -guide_file $out/route.guide -congestion_report_file $out/overflow.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
write_stage_reports $out SS setup

# Cut lines
# Every net whose guides cross a cut line counts against the tracks of its
# layer there: horizontal layers for an upright line, vertical ones for a
# level line.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set report [open $out/congestion.rpt w]
puts $report [format "%-12s %-6s %8s %8s %8s" cut layer nets tracks use]
foreach cut $cut_lines {
    lassign $cut name line
    lassign [lmap value $line {expr {round($value * $units)}}] x1 y1 x2 y2
    set upright [expr {$x1 == $x2}]
    set crossings {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach guide [$net getGuides] {
            set rect [$guide getBox]
            if {$upright} {
                set crosses [expr {[$rect xMin] < $x1 && [$rect xMax] > $x1 && [$rect yMax] > $y1 && [$rect yMin] < $y2}]
            } else {
                set crosses [expr {[$rect yMin] < $y1 && [$rect yMax] > $y1 && [$rect xMax] > $x1 && [$rect xMin] < $x2}]
            }
            if {$crosses} {
                dict set crossings [[$guide getLayer] getName] $net 1
            }
        }
    }
    foreach layer [lsort [dict keys $crossings]] {
        set routing [$tech findLayer $layer]
        if {[$routing getDirection] ne ($upright ? "HORIZONTAL" : "VERTICAL")} {
            continue
        }
        set span [expr {$upright ? $y2 - $y1 : $x2 - $x1}]
        set tracks [expr {int($span / [$routing getPitch])}]
        set nets [dict size [dict get $crossings $layer]]
        puts $report [format "%-12s %-6s %8d %8d %7.0f%%" $name $layer $nets $tracks [expr {100.0 * $nets / $tracks}]]
    }
}
close $report
