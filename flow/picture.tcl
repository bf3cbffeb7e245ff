# Picture of a layout

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Show cells, macros, pins and fences without the supply wires and tracks
set options [list {Nets/Power false} {Nets/Ground false} {Tracks/Pref false} [list "Tracks/Non Pref" false] {Misc/Regions true}]
set arguments {}
foreach option $options {
    lappend arguments -display_option $option
}
save_image {*}$arguments -width $::env(WIDTH) $::env(IMAGE)
