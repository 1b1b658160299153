# Scan chains by clock gate and location
# Chains 0 to 14 take the clk flops and the last chain the hclk flops, so no
# chain crosses domains. A shift from a flop behind one clock gate into a flop
# behind another sees the skew between the two gated branches, and such links
# took three quarters of the hold buffers when chains followed location alone.
# So the flops behind one gate stay together, the groups follow each other
# along a serpentine of horizontal bands, and each domain's order is cut into
# chains of nearly equal length.
set chain_band 10.0
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc registers_of {clock} {
    set found {}
    foreach cell [all_registers -clock $clock -cells] {
        dict set found [sta::sta_to_db_inst $cell] 1
    }
    return $found
}
set fabric [registers_of hclk]
set compute [registers_of clk]

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}

# Synchronizer first stages
# A flop whose D pin is driven from a flop of the other clock, through
# nothing but buffers and inverters, is a first stage. Its chain successor is moved to its second stage where that
# lies in the same chain, and no chain may end on it.
proc driver_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set source NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set source [$other getInst]
            }
        }
        if {$source eq "NULL" || ![regexp {^(BUF|HB|INV|CKINV)} [[$source getMaster] getName]]} {
            return $source
        }
        set net [[$source findITerm A] getNet]
    }
    return NULL
}
set first_stages {}
set second_stage {}
foreach inst $scan_flops {
    set source [driver_of [$inst findITerm D]]
    if {$source eq "NULL" || ![string match SDFH* [[$source getMaster] getName]]} {
        continue
    }
    if {[dict exists $fabric $inst] != [dict exists $fabric $source]} {
        dict set first_stages $inst 1
    }
}
foreach inst $scan_flops {
    set source [driver_of [$inst findITerm D]]
    if {$source ne "NULL" && [dict exists $first_stages $source]} {
        dict set second_stage $source $inst
    }
}

proc serpentine {insts band} {
    global units
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / ($band * $units))}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# Clock gate groups
# Before the tree, each register's clock pin hangs on the net of its clock
# gate, or on the root clock net for a register that no gate holds.
proc clock_group {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        error "scan flop [$inst getName] has no clock net"
    }
    return [$net getName]
}

proc centre {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Groups go in serpentine order of their centres, each group's flops in
# serpentine order, turned round where that brings its first flop nearer to
# the last flop of the group before.
proc gate_order {insts band} {
    global units
    set groups {}
    foreach inst $insts {
        dict lappend groups [clock_group $inst] $inst
    }
    set keyed {}
    dict for {name members} $groups {
        lassign [centre $members] x y
        set row [expr {int($y / ($band * $units))}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $name]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]] {
        set members [serpentine [dict get $groups [lindex $entry 2]] $band]
        if {[llength $ordered]} {
            set last [lindex $ordered end]
            if {[distance $last [lindex $members end]] < [distance $last [lindex $members 0]]} {
                set members [lreverse $members]
            }
        }
        lappend ordered {*}$members
    }
    return $ordered
}

proc order_chain {chain} {
    global second_stage
    set placed {}
    set ordered {}
    set members {}
    foreach inst $chain {
        dict set members $inst 1
    }
    foreach inst $chain {
        if {[dict exists $placed $inst]} {
            continue
        }
        lappend ordered $inst
        dict set placed $inst 1
        if {[dict exists $second_stage $inst]} {
            set next [dict get $second_stage $inst]
            if {[dict exists $members $next] && ![dict exists $placed $next]} {
                lappend ordered $next
                dict set placed $next 1
            }
        }
    }
    return $ordered
}

set compute_flops {}
set fabric_flops {}
foreach inst $scan_flops {
    if {[dict exists $fabric $inst]} {
        lappend fabric_flops $inst
    } elseif {[dict exists $compute $inst]} {
        lappend compute_flops $inst
    } else {
        error "scan flop [$inst getName] is clocked by neither clk nor hclk"
    }
}

set chains {}
set compute_order [gate_order $compute_flops $chain_band]
set compute_chains [expr {$scan_chains - 1}]
set length [expr {int(ceil([llength $compute_order] / double($compute_chains)))}]
for {set chain 0} {$chain < $compute_chains} {incr chain} {
    lappend chains [order_chain [lrange $compute_order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]]
}
lappend chains [order_chain [gate_order $fabric_flops $chain_band]]

# Stitching
proc output_net {inst} {
    global block
    set iterm [$inst findITerm QN]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return [$iterm getNet]
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    if {![llength $members]} {
        error "scan chain $chain is empty"
    }
    set last [llength $members]
    while {[incr last -1] >= 0 && [dict exists $first_stages [lindex $members $last]]} {}
    if {$last < 0} {
        error "scan chain $chain holds only synchronizer first stages"
    }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {[$scan_in getNet] eq "NULL"} {
        $scan_in connect [odb::dbNet_create $block "scan_in\[$chain\]"]
    }
    set previous [$scan_in getNet]
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    # The RTL ties each scan output low. The tie goes, and the port moves to
    # the last flop of its chain.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            set tie [$iterm getInst]
            $iterm disconnect
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
        $scan_out disconnect
        odb::dbNet_destroy $tied
    }
    $scan_out connect $previous
    puts "scan chain $chain: [llength $members] flops"
}
