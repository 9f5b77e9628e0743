# ============================================================================
# picture.tcl              layout picture of a saved top-level DEF
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TRF_BANK_LEF)
read_def $::env(TRF_PICTURE_DEF)

# Cell density over partitions and pins. Single cells are below one pixel
# at this width, so the density map stands for them.
save_image -width 900 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Blockages/Routing false} \
    -display_option [list "Heat Maps/Placement Density" true] \
    $::env(TRF_PICTURE)
