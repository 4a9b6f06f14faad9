foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells and macros without the grid, which would cover them
save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_PNG)
