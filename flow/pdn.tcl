# Power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2 and straps on M5 and M6 feed the cells. The VDD and VSS
# straps on M5 stand half a pitch apart, so that the via stacks of the two
# nets, which block M2 to M4 tracks, fall in different columns of the global
# route's grid. M7 straps lift
# the M6 straps to the mesh on M8 and M9, which carries only supply. Each mesh
# strap pair is centred on a row or column of the parent's bumps, so that a
# pad covers as many VDD straps as VSS straps.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing [expr {$strap_pitch / 2 - 0.12}] -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $riser_width -spacing [expr {$riser_pitch / 2 - $riser_width}] \
    -pitch $riser_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
    -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
    -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Upper vias
# pdngen's own arrays set the V6 cuts 34 nm apart, and the deck wants 45, so
# V6 gets a 78 nm cut pitch. V7 and V8 get the 114 nm pitch that V8 needs.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Node banks
# A node bank draws about 5 mW on 88 um2, ten times the density of the logic,
# and the core straps reach it at only a few points. It gets its own finer
# straps on M5 to M7, which end at its edges.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match {g_node_bank*} [$inst getName]]} {
        set node_bank_master [[$inst getMaster] getName]
    }
}
define_pdn_grid -name node_banks -voltage_domains CORE -macro -cells $node_bank_master -grid_over_boundary
add_pdn_stripe -grid node_banks -layer M5 -width 0.12 -spacing 0.69 -pitch 1.62 -offset 0.3
add_pdn_stripe -grid node_banks -layer M6 -width 0.288 -spacing 0.712 -pitch 2.0 -offset 0.2
add_pdn_stripe -grid node_banks -layer M7 -width $riser_width -spacing [expr {2.7 - $riser_width}] \
    -pitch 5.4 -offset 0.6
add_pdn_connect -grid node_banks -layers {M4 M5}
add_pdn_connect -grid node_banks -layers {M5 M6}
add_pdn_connect -grid node_banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid node_banks -layers {M7 M8} -cut_pitch 0.114

# Point bank supply pins
# The point banks bring VDD and VSS out as M4 stripes across their width. The
# core grid's M5 straps cross them, and this grid adds the vias.
define_pdn_grid -name point_banks -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid point_banks -layers {M4 M5}

pdngen

# Thinned via stacks
# Each stack from a rail up to an M5 strap blocks M2 to M4 tracks, so a strap
# keeps its stacks only to every thinned_rail_step-th rail of its net. The
# kept stacks are staggered from strap to strap, so that a rail is fed every
# thinned_rail_step straps.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set pitch [expr {round($strap_pitch * $units)}]
set rail_pitch [expr {round($row_height * $units)}]
# The macros' own supply vias stay, also where a thinned area covers them.
set macro_boxes {}
set halo [expr {round($macro_halo * $units)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set bbox [$inst getBBox]
        lappend macro_boxes [list [expr {[$bbox xMin] - $halo}] [expr {[$bbox yMin] - $halo}] \
                                 [expr {[$bbox xMax] + $halo}] [expr {[$bbox yMax] + $halo}]]
    }
}
set removed_shapes 0
foreach area $thinned_areas {
    lassign [lmap value $area {expr {round($value * $units)}}] area_x1 area_y1 area_x2 area_y2
    foreach net {VDD VSS} {
        set stacks {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    set layer [[$via getBottomLayer] getName]
                } else {
                    set layer [[$sbox getTechLayer] getName]
                }
                # The rails on M2 stay.
                if {$layer ni {M2 M3 M4} || (![$sbox isVia] && $layer eq "M2")} {
                    continue
                }
                set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
                set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
                set on_macro 0
                foreach macro $macro_boxes {
                    lassign $macro mx1 my1 mx2 my2
                    if {$x >= $mx1 && $x <= $mx2 && $y >= $my1 && $y <= $my2} {
                        set on_macro 1
                        break
                    }
                }
                if {!$on_macro && $x > $area_x1 && $x < $area_x2 && $y > $area_y1 && $y < $area_y2} {
                    dict lappend stacks [list [expr {$x / $pitch}] [expr {round(double($y) / $rail_pitch) / 2}]] $sbox
                }
            }
        }
        # Macros and the core's edges cut a rail into pieces, whose stacks sit
        # on neighbouring straps. A piece keeps the stacks at both its ends,
        # because an end is fed from one side only: without them the first
        # build dropped 5.2% at the west edge, under a cluster of clock
        # buffers.
        set straps [lsort -unique [lmap place [dict keys $stacks] {lindex $place 0}]]
        set step [expr {min($thinned_rail_step, [llength $straps])}]
        set by_rail {}
        foreach place [lsort -index 0 -integer [dict keys $stacks]] {
            dict lappend by_rail [lindex $place 1] [lindex $place 0]
        }
        dict for {rail rail_straps} $by_rail {
            set pieces {}
            set piece {}
            foreach strap $rail_straps {
                if {[llength $piece] && $strap > [lindex $piece end] + 1} {
                    lappend pieces $piece
                    set piece {}
                }
                lappend piece $strap
            }
            lappend pieces $piece
            foreach piece $pieces {
                set kept [lmap strap $piece {expr {($strap + $rail) % $step ? [continue] : $strap}}]
                lappend kept [lindex $piece 0] [lindex $piece end]
                foreach strap $piece {
                    if {$strap ni $kept} {
                        foreach sbox [dict get $stacks [list $strap $rail]] {
                            odb::dbSBox_destroy $sbox
                            incr removed_shapes
                        }
                    }
                }
            }
        }
    }
}
puts "thinned grid: removed $removed_shapes shapes of the rail stacks"

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
