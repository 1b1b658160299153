# Floorplan, taps, power grid and scan flops
source flow/settings.tcl
set top $::env(TOP)
set out $::env(FLOORPLAN_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [dict get $corner_libs SS] {
    read_liberty $lib
}
read_verilog $::env(SYNTH_DIR)/$top.v
link_design $top
read_sdc $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
set_dont_use $layout_dont_use

source $out/plan.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Outline
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Macros
# Each bank goes to the slot of its index, which is the first number in its
# instance path.
set placed_macros 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    regexp {\d+} $name bank
    foreach slot $macro_slots {
        lassign $slot slot_master slot_bank x y orient
        if {$slot_master eq $master && $slot_bank == $bank} {
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
            incr placed_macros
        }
    }
}
if {$placed_macros != [llength $macro_slots]} {
    error "placed $placed_macros macros for [llength $macro_slots] slots"
}

# Keep-outs
foreach rect $soft_blockages {
    create_blockage -region $rect -soft
}

# Fences
# Each fence holds its own units and keeps all other cells out. Cells that
# layout adds later belong to none.
set region_of {}
foreach {name spec} $regions {
    lassign $spec boxes prefixes
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach rect $boxes {
        lassign [lmap value $rect {expr {round($value * $units)}}] x1 y1 x2 y2
        odb::dbBox_create $region $x1 $y1 $x2 $y2
    }
    foreach prefix $prefixes {
        dict set region_of $prefix $region
    }
}
set members {}
foreach inst [$block getInsts] {
    set path [string map {\\ {}} [$inst getName]]
    set end [string length $path]
    while {[set end [string last . $path [expr {$end - 1}]]] > 0} {
        set prefix [string range $path 0 [expr {$end - 1}]]
        if {[dict exists $region_of $prefix]} {
            set region [dict get $region_of $prefix]
            $region addInst $inst
            dict incr members [$region getName]
            break
        }
    }
}
dict for {name count} $members {
    puts "region $name: $count cells"
}

# Pins
# Every pin keeps the layer and shape of the released view. The shapes are
# drawn as they stand there, because a pin placed by its centre and size is
# rounded to an even size.
set tech [$db getTech]
foreach pin $fixed_pins {
    lassign $pin name layer rect
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name for the pin of the released view"
    }
    set bpin [odb::dbBPin_create $bterm]
    lassign [lmap value $rect {expr {round($value * $units)}}] x1 y1 x2 y2
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
}

# Scan flops
source flow/scan_swap.tcl

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
source flow/pdn.tcl

report_design_area
write_db $out/floorplan.odb
