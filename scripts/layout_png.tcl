# ==============================================================================
# layout_png.tcl : picture of the routed layout
# ==============================================================================

read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach lef $env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $env(LAYOUT_DEF)

# Wires would hide the placement at this scale, so only the cells, macros
# and blockages are drawn.
save_image -width $env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    $env(PICTURE)
