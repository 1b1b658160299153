# Functional change and spare cells on the released database
source flow/settings.tcl
source flow/reports.tcl
source flow/eco_procs.tcl
set out $::env(CHANGE_DIR)
set top $::env(TOP)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $::env(CHANGE_BASE)
set stage_cells [instance_names]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment

# Fill leaves the sites that new cells need, and the timing ECO puts it back.
remove_fillers
global_route -start_incremental

# Edits
# Every edit goes into changes.txt as it is made, with the names that the
# database gives. A cell is added where the change list says and later moved
# only to the nearest free site.
set change_log [open $out/changes.txt w]
set added {}
set touched {}

proc log_change {args} {
    puts $::change_log [join $args "  "]
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "change: no instance $name"
    }
    return $inst
}

proc find_iterm {name pin} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "change: $name has no pin $pin"
    }
    return $iterm
}

proc pin_net {name pin} {
    set net [[find_iterm $name $pin] getNet]
    if {$net eq "NULL"} {
        error "change: $name/$pin is not connected"
    }
    return $net
}

proc location_text {inst} {
    lassign [$inst getLocation] x y
    return [format "%.3f %.3f" [expr {double($x) / $::units}] [expr {double($y) / $::units}]]
}

# The net behind a port's input buffer, which is the port net's only load
proc buffered_port_net {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "change: no port $port"
    }
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} {
        error "change: port $port has [llength $loads] loads, not one buffer"
    }
    set buffer [[lindex $loads 0] getInst]
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "change: [$buffer getName] on port $port drives nothing"
}

# The only driver of a net, as INSTANCE PIN
proc net_driver {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] != 1} {
        error "change: net [$net getName] has [llength $drivers] drivers"
    }
    return [lindex $drivers 0]
}

proc add_cell {master_name name near} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "change: no cell $master_name"
    }
    set place [find_inst $near]
    set inst [odb::dbInst_create $::block $master $name]
    if {$inst eq "NULL"} {
        error "change: cannot add $name"
    }
    lassign [$place getLocation] x y
    $inst setOrient [$place getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::added $inst
    log_change add $name $master_name "near $near"
    return $inst
}

proc remove_cell {name} {
    set inst [find_inst $name]
    foreach net [instance_nets $inst] {
        lappend ::touched $net
    }
    log_change remove $name [[$inst getMaster] getName] "at [location_text $inst]"
    odb::dbInst_destroy $inst
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "change: cannot add net $name"
    }
    $net setSigType SIGNAL
    lappend ::touched $net
    log_change net $name
    return $net
}

proc connect {name pin net} {
    set iterm [find_iterm $name $pin]
    if {[$iterm getNet] ne "NULL"} {
        error "change: $name/$pin is already on [[$iterm getNet] getName]"
    }
    $iterm connect $net
    lappend ::touched $net
    log_change connect $name/$pin [$net getName]
}

proc cut {name pin} {
    set iterm [find_iterm $name $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "change: $name/$pin is not connected"
    }
    $iterm disconnect
    lappend ::touched $net
    log_change cut $name/$pin [$net getName]
}

puts $change_log "# Edits of $::env(CHANGE_LIST) and $::env(CHANGE_SPARES) on the release 1.1 database, as flow/change.tcl made them"
source $::env(CHANGE_LIST)
source $::env(CHANGE_SPARES)
close $change_log

# Placement and supplies of the new cells
global_connect
legalize $added

# Spare table
set table [open $out/spare_cells.csv w]
puts $table "# Spare cells on the release 1.1 database, written by flow/change.tcl; inputs on the group's _low net"
puts $table "instance,cell,x_um,y_um,clock"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $added] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set clock ""
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
        set clock [[$clock_pin getNet] getName]
    }
    puts $table [format "%s,%s,%.3f,%.3f,%s" [$inst getName] [[$inst getMaster] getName] \
                     [expr {double($x) / $units}] [expr {double($y) / $units}] $clock]
}
close $table

# Wires
# Nets that gained or lost a pin lose their wires, and only they are routed
# again. The router still moves short pieces of neighbouring wires to make
# way, which the sign-off count of rerouted nets shows.
set touched [lsort -unique $touched]
set report [open $out/touched_nets.txt w]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $report [$net getName]
}
close $report
global_route -end_incremental
detailed_route -output_drc $out/drc.rpt
repair_router_violations $out/drc.rpt

# Spares are kept from every later repair.
foreach inst $added {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

write_added_cells $stage_cells $out/added_cells.txt
write_db $out/changed.odb
