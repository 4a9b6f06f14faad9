foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells and macros without the grid, which would cover them
set width 2000
if {[info exists ::env(IMAGE_WIDTH)]} {
    set width $::env(IMAGE_WIDTH)
}
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_PNG)
