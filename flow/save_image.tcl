# ============================================================================
# save_image.tcl           layout picture of a saved DEF
# ============================================================================
# openroad -no_init -exit flow/save_image.tcl, with BANK_DEF, BANK_IMAGE and
# BANK_IMAGE_WIDTH (pixels)

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram7_64x21.lef
read_def $::env(BANK_DEF)

# Supply nets and rails would cover the cells.
save_image -width $::env(BANK_IMAGE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} \
    $::env(BANK_IMAGE)
