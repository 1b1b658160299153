# Global route of a stage's database as the route stage runs it, for the congestion map
source flow/settings.tcl
set stage_db $::env(CONGESTION_DB)
set out $::env(CONGESTION_DIR)
file mkdir $out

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
read_db $stage_db

# Timing picks the critical nets of the global route, so the clocks are
# propagated in every database that holds a tree, which is all but the placed one.
set block [ord::get_db_block]
set ::clock_tree_built [expr {[file tail $stage_db] ne "placed.odb"}]
read_sdc $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
if {$::clock_tree_built} {
    set_wire_rc -clock -layer $clock_wire_layer
}
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment

global_route -guide_file $out/route.guide -congestion_report_file $out/overflow.rpt -allow_congestion
write_def $out/routed_globally.def

# Capacity and use per gcell
# Each line holds a gcell's lower left corner and the sums over the
# horizontal and then the vertical signal layers.
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
set units [$block getDbUnitsPerMicron]
set horizontal {}
set vertical {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set level [$layer getRoutingLevel]
    if {$level < [string range $min_signal_layer 1 end] || $level > [string range $max_signal_layer 1 end]} {
        continue
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
        lappend horizontal $layer
    } else {
        lappend vertical $layer
    }
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set table [open $out/gcells.tsv w]
puts $table "x\ty\th_capacity\th_usage\tv_capacity\tv_usage"
for {set i 0} {$i < [llength $grid_x]} {incr i} {
    for {set j 0} {$j < [llength $grid_y]} {incr j} {
        set sums {0 0 0 0}
        foreach layer $horizontal {
            lset sums 0 [expr {[lindex $sums 0] + [$grid getCapacity $layer $i $j]}]
            lset sums 1 [expr {[lindex $sums 1] + [$grid getUsage $layer $i $j]}]
        }
        foreach layer $vertical {
            lset sums 2 [expr {[lindex $sums 2] + [$grid getCapacity $layer $i $j]}]
            lset sums 3 [expr {[lindex $sums 3] + [$grid getUsage $layer $i $j]}]
        }
        puts $table [format "%.3f\t%.3f\t%g\t%g\t%g\t%g" [expr {double([lindex $grid_x $i]) / $units}] \
            [expr {double([lindex $grid_y $j]) / $units}] {*}$sums]
    }
}
close $table
