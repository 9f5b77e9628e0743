# ============================================================================
# picture_clock.tcl        clock trunk and taps of a saved top-level DEF
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TRF_BANK_LEF)
read_def $::env(TRF_PICTURE_DEF)

# Trunk nets in one colour, tap and delay cells in another, clock wires
# alone among the nets
select -type Net -name {clk_trunk_* aclk_trunk_* clk} -highlight 0
select -type Inst -name {clk_tap_* clk_delay_* aclk_tap*} -highlight 1
select -type Inst -name {clk_trunk_* aclk_trunk_*} -highlight 2
save_image -width 900 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Blockages/Routing false} \
    $::env(TRF_PICTURE)
