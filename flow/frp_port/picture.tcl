# frp_port layout picture

# Read the layout
read_lef $::env(TECH_LEF)
foreach lef [list {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Draw cells and banks without the supply straps
save_image -resolution 0.25 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(LAYOUT_PNG)
