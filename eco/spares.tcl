# Spare cells for later metal-only fixes
# One group stands near each point of a 9 x 6 grid over the die that falls on
# a standard-cell row. scripts/spare_sites.py gives each cell a free site
# there with the fewest M2 wires over it, so that the new wires move as few
# others as they can. Inputs are tied low by the group's own low tie, and
# outputs are left open. The flop's clock is the nearest leaf clock behind a
# clock gate, so that a fix which uses the flop needs no clock wire and the
# flop stays timed. The high tie serves a fix that needs a one, such as a
# revision bit.

# Leaf clocks behind a clock gate, by the flops on them
set gated_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set driver [net_driver [$clock_pin getNet]]
    if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend gated_clocks $x $y [$clock_pin getNet]
    }
}

proc nearest_gated_clock {x y} {
    set best ""
    set best_distance inf
    foreach {fx fy net} $::gated_clocks {
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Groups, in the order of the sites file, each led by its low tie
set groups {}
set handle [open $::env(SPARE_SITES)]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    lassign $line group column row kind master x y orient
    set prefix spare_[format %02d $group]
    set name ${prefix}_$kind
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient [expr {$orient eq "FS" ? "MX" : "R0"}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added $inst
    log_change add $name $master [format "at %.3f %.3f, grid point %d %d" \
                                      [expr {double($x) / $units}] [expr {double($y) / $units}] $column $row]
    if {$kind eq "tielo"} {
        set low [new_net ${prefix}_low]
        connect $name L $low
        dict set groups $group 1
        continue
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
            continue
        }
        if {[$mterm getName] eq "CLK"} {
            connect $name CLK [nearest_gated_clock $x $y]
        } else {
            connect $name [$mterm getName] $low
        }
    }
}
close $handle
puts "spares: [dict size $groups] groups"
