# Small picture of the block for the README
source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set hidden {{Nets/Power} {Nets/Ground} {Nets/Signal}}
set options {}
foreach layer $hidden {
    lappend options -display_option [list $layer false]
}
save_image -width 960 {*}$options $::env(PICTURE)
