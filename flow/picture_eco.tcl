# Picture of the routed layout's cells, for marking the change's cells on

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Show cells, macros and fences without wires, pins or tracks
set options [list {Nets/Signal false} {Nets/Clock false} {Nets/Power false} {Nets/Ground false} \
                 {Tracks/Pref false} [list "Tracks/Non Pref" false] {Misc/Regions true}]
set arguments {}
foreach option $options {
    lappend arguments -display_option $option
}
save_image {*}$arguments -width $::env(WIDTH) $::env(IMAGE)
