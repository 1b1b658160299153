# Spare cells for later metal-only fixes
# Each group stands near one point of a grid over the free standard-cell rows
# and goes in before legalization, which then makes room for it. Inputs are on
# the group's own low tie and outputs are left open.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Cells of one group
set spare_mix {}
set group_width 0
set handle [open $spare_group_file]
while {[gets $handle line] >= 0} {
    if {[llength $line] != 2} {
        continue
    }
    lassign $line kind master_name
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no cell $master_name"
    }
    lappend spare_mix $kind $master
    incr group_width [$master getWidth]
}
close $handle

# Keep-outs: macros with their halos, and every placement blockage
set halo [expr {round($macro_halo * $units)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                              [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Free stretches of each row
set free_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set stretches [list [list [$box xMin] [$box xMax]]]
    foreach keepout $keepouts {
        lassign $keepout x1 y1 x2 y2
        if {$y2 <= [$box yMin] || $y1 >= [$box yMax]} {
            continue
        }
        set cut {}
        foreach stretch $stretches {
            lassign $stretch left right
            if {$x2 <= $left || $x1 >= $right} {
                lappend cut $stretch
                continue
            }
            if {$x1 > $left} {
                lappend cut [list $left $x1]
            }
            if {$x2 < $right} {
                lappend cut [list $x2 $right]
            }
        }
        set stretches $cut
    }
    foreach stretch $stretches {
        lassign $stretch left right
        if {$right - $left >= $group_width} {
            lappend free_rows [list $row [$box yMin] [$box yMax] $left $right]
        }
    }
}
if {![llength $free_rows]} {
    error "spares: no free row stretch holds a group"
}

# Grid
# The columns and rows are chosen so that the number of grid points on free
# stretches comes nearest above the wanted number of groups, with cells of the
# grid as near square as the count allows. Points beyond that number go one by
# one, each time the one nearest to another.
lassign [lindex $free_rows 0] row core_bottom core_top core_left core_right
foreach entry $free_rows {
    lassign $entry row bottom top left right
    set core_left [expr {min($core_left, $left)}]
    set core_bottom [expr {min($core_bottom, $bottom)}]
    set core_right [expr {max($core_right, $right)}]
    set core_top [expr {max($core_top, $top)}]
}
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set row_height [expr {[lindex $free_rows 0 2] - [lindex $free_rows 0 1]}]
set stretches_by_row {}
foreach entry $free_rows {
    dict lappend stretches_by_row [lindex $entry 1] $entry
}

proc free_stretch {x y} {
    set bottom [expr {$::core_bottom + (($y - $::core_bottom) / $::row_height) * $::row_height}]
    if {![dict exists $::stretches_by_row $bottom]} {
        return {}
    }
    foreach entry [dict get $::stretches_by_row $bottom] {
        lassign $entry row bottom top left right
        if {$x >= $left && $x < $right} {
            return $entry
        }
    }
    return {}
}

proc grid_points {columns rows} {
    set points {}
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set x [expr {round($::core_left + ($column + 0.5) * $::core_width / $columns)}]
            set y [expr {round($::core_bottom + ($row + 0.5) * $::core_height / $rows)}]
            set stretch [free_stretch $x $y]
            if {[llength $stretch]} {
                lappend points [list $x $y $stretch]
            }
        }
    }
    return $points
}

set best {}
for {set columns 1} {$columns <= 4 * $spare_groups} {incr columns} {
    for {set rows 1} {$columns * $rows <= 4 * $spare_groups} {incr rows} {
        set shape [expr {abs(log(($core_width / double($columns)) / ($core_height / double($rows))))}]
        if {$shape > log(1.5)} {
            continue
        }
        set points [grid_points $columns $rows]
        if {[llength $points] < $spare_groups} {
            continue
        }
        set score [list [expr {[llength $points] - $spare_groups}] $shape]
        if {![llength $best] || [lindex $score 0] < [lindex $best 0 0]
            || ([lindex $score 0] == [lindex $best 0 0] && [lindex $score 1] < [lindex $best 0 1])} {
            set best [list $score $columns $rows $points]
        }
    }
}
if {![llength $best]} {
    error "spares: no grid puts $spare_groups points on free rows"
}
lassign $best score columns rows points
set dropped 0
while {[llength $points] > $spare_groups} {
    set crowded {}
    for {set i 0} {$i < [llength $points]} {incr i} {
        lassign [lindex $points $i] x y
        set nearest inf
        foreach other [lreplace $points $i $i] {
            lassign $other other_x other_y
            set nearest [expr {min($nearest, abs($other_x - $x) + abs($other_y - $y))}]
        }
        if {![llength $crowded] || $nearest < [lindex $crowded 1]} {
            set crowded [list $i $nearest]
        }
    }
    set points [lreplace $points [lindex $crowded 0] [lindex $crowded 0]]
    incr dropped
}
puts [format "spares: %d groups on a %d x %d grid less %d points, pitch %.2f x %.2f um" [llength $points] \
          $columns $rows $dropped [expr {double($core_width) / $columns / $units}] \
          [expr {double($core_height) / $rows / $units}]]

# Leaf clocks behind a clock gate, by the flops on them
set gated {}
set gated_clocks {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {![[$inst getMaster] isSequential] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set net [$clock_pin getNet]
    if {![dict exists $gated $net]} {
        dict set gated $net 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                dict set gated $net 1
            }
        }
    }
    if {[dict get $gated $net]} {
        lassign [$inst getLocation] x y
        lappend gated_clocks $x $y $net
    }
}
if {![llength $gated_clocks]} {
    error "spares: no flop behind a clock gate"
}

proc nearest_gated_clock {x y} {
    set best ""
    set best_distance inf
    foreach {flop_x flop_y net} $::gated_clocks {
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

proc region_at {x y} {
    foreach region [$::block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return $region
            }
        }
    }
    return NULL
}

# Groups
# The cells of a group abut along one row, centred on the grid point where
# the free stretch allows. A group on a fence joins that fence. Gates and ties
# are kept from every repair. The flop is not, because the clock tree builder
# stops on a flop that may not be touched. It takes the leaf clock of the
# nearest gated flop so that it stays timed, and its inputs are held by the
# low net, which may not be touched either.
set group 0
foreach point $points {
    lassign $point x y stretch
    lassign $stretch row bottom top left right
    set prefix spare_[format %02d $group]
    set site_width [[$row getSite] getWidth]
    set row_x [[$row getBBox] xMin]
    set start [expr {min(max($x - $group_width / 2, $left), $right - $group_width)}]
    set start [expr {$row_x + (($start - $row_x + $site_width - 1) / $site_width) * $site_width}]
    if {$start + $group_width > $right} {
        incr start -$site_width
    }
    set region [region_at $x $y]
    set low [odb::dbNet_create $block ${prefix}_low]
    $low setSigType SIGNAL
    set gates {}
    foreach {kind master} $spare_mix {
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        $inst setOrient [$row getOrient]
        $inst setLocation $start $bottom
        $inst setPlacementStatus PLACED
        if {$region ne "NULL"} {
            $region addInst $inst
        }
        incr start [$master getWidth]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            if {[$mterm getIoType] eq "OUTPUT" && $kind eq "tielo"} {
                $iterm connect $low
            } elseif {[$mterm getIoType] eq "INPUT" && [$mterm getName] eq "CLK"} {
                $iterm connect [nearest_gated_clock $x $y]
            } elseif {[$mterm getIoType] eq "INPUT"} {
                $iterm connect $low
            }
        }
        if {![$master isSequential]} {
            lappend gates $inst
        }
    }

    # Connections are made first, since no pin of an untouchable cell or net
    # may be connected.
    $low setDoNotTouch 1
    foreach inst $gates {
        $inst setDoNotTouch 1
    }
    incr group
}
