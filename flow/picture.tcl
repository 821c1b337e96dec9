# ============================================================================
# picture.tcl  Layout picture of one stage's database
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

# ---------------------------------------------------------------- views

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
foreach lef [split [string trim [expr {[info exists ::env(PICTURE_LEFS)] ? $::env(PICTURE_LEFS) : ""}]]] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# ---------------------------------------------------------------- picture

# Wires hide the placement, so only cells, macros and pins are drawn.
save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
