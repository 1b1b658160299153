# Procedures of the timing ECO

# Signal nets on an instance's pins
proc instance_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

# Legalizing
# Only the given cells are legalized, so that no routed neighbour moves
# under its wires.
proc legalize {movable} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $movable} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Router violations
# The router can stop with a few violations at a pin that it cannot leave
# cleanly (an end-of-line keep-out beside a flop's own pin, say). The nets
# named first lose their wires and are routed again. If that is not enough,
# the cells named are moved one site over and their nets routed anew.
proc repair_router_violations {report} {
    set block [ord::get_db_block]
    set site [[lindex [$block getRows] 0] getSite]
    set moved {}
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        if {![file exists $report]} {
            return
        }
        set handle [open $report]
        set text [read $handle]
        close $handle
        set nets {}
        foreach name [lsort -unique [regexp -all -inline {net:\S+} $text]] {
            set net [$block findNet [string map {\\ {}} [string range $name 4 end]]]
            if {$net ne "NULL"} {
                lappend nets $net
            }
        }
        if {![llength $nets]} {
            return
        }
        if {$attempt > 1} {
            global_route -start_incremental
            foreach name [lsort -unique [regexp -all -inline {inst:\S+} $text]] {
                set inst [$block findInst [string map {\\ {}} [string range $name 5 end]]]
                if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} {
                    continue
                }
                lassign [$inst getLocation] x y
                $inst setLocation [expr {$x + [$site getWidth]}] $y
                lappend moved $inst
                lappend nets {*}[instance_nets $inst]
                puts "eco: [$inst getName] moved one site for the router"
            }
            legalize $moved
        }
        foreach net [lsort -unique $nets] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        if {$attempt > 1} {
            global_route -end_incremental
        }
        puts "eco: [llength [lsort -unique $nets]] nets with router violations are routed again"
        detailed_route -output_drc $report
    }
}
