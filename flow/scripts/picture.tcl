foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_IN)

# Supply nets, filler cells and the lower layers are hidden, so that the
# cells and the upper signal routes stay readable at a small size.
gui::show {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    foreach layer {M1 M2 M3 V1 V2 V3} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    gui::fit
    save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
} false
