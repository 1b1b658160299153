# Scan flops
# Every plain flop becomes the scan flop of the same drive and Vt, with its
# scan enable on scan_en. The reset synchronizer's flops have an asynchronous
# clear and no scan twin, so they stay out of the chains. The scan flop has
# two more pins, so the cell is made anew under the same name and nets.
set scan_enable [$block findNet scan_en]
set plain {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx\d+_ASAP7_75t_\w+$} [[$inst getMaster] getName]]} {
        lappend plain $inst
    }
}

foreach inst $plain {
    regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set region [$inst getRegion]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    if {$region ne "NULL"} {
        $region addInst $scan
    }
}
puts "scan flops: [llength $plain]"

# Clock gates
# Synthesis ties the test enable of the gates that it infers low. In shift
# every gate must pass the clock, so each of those takes scan_en. The RTL's own
# gates keep their test enable, which already holds scan_en (the root gates
# add the compute reset to it).
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq "NULL"} {
        $test_enable connect $scan_enable
        incr opened
        continue
    }
    set ties {}
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]]} {
            lappend ties $driver
        }
    }
    if {[llength $ties] == 0} {
        continue
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr opened
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy [lindex $ties 0]
        odb::dbNet_destroy $net
    }
}
puts "clock gates on scan_en: $opened"
