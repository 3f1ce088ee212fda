foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_IN)

# Routing, supplies and fill are hidden, and the cells that a change added
# or uses, and the nets that it changed, are highlighted, so that they stand
# out at a small size.
gui::show {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    foreach pattern $::env(PICTURE_HIGHLIGHT) {
        select -type Inst -name $pattern -highlight 0
    }
    if {[info exists ::env(PICTURE_HIGHLIGHT_NETS)]} {
        foreach pattern $::env(PICTURE_HIGHLIGHT_NETS) {
            select -type Net -name $pattern -highlight 1
        }
    }
    gui::fit
    save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
} false
