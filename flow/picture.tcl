source [file join [file dirname [info script]] settings.tcl]

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/$wide_macro.lef
read_lef $platform/lef/$narrow_macro.lef
read_def $::env(PICTURE_DEF)

# The display controls work only inside the viewer, which runs offscreen for this.
set power [expr {$::env(PICTURE_POWER) ? "true" : "false"}]
set view [list \
    "gui::set_display_controls {Layers/*} visible true" \
    "gui::set_display_controls {Nets/Power} visible $power" \
    "gui::set_display_controls {Nets/Ground} visible $power" \
    "gui::set_display_controls {Instances/Physical/*} visible false"]
# Instances named by the pattern, such as the spare cells, are drawn highlighted, with the wires
# above M3 hidden so that the highlight shows.
if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
    foreach layer {M4 V4 M5 V5 M6 V6 M7 V7} {
        lappend view "gui::set_display_controls {Layers/$layer} visible false"
    }
    lappend view "select -type Inst -name $::env(PICTURE_HIGHLIGHT) -highlight 2"
}
lappend view "save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)"
gui::show [join $view "\n"] false
