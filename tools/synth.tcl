# ============================================================================
# synth.tcl                gatesyn synthesis of trf_bank
# ============================================================================
# gatesyn tools/synth.tcl OUT_DIR [WQ_DEPTH]
# The RTL files come from BANK_RTL, the SDC from BANK_SDC.

set out_dir [lindex $argv 0]
set depth   [lindex $argv 1]
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm     $platform/lib/NLDM
file mkdir $out_dir $out_dir/stages

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Slow corner of the three flavours. RVT comes first and sets the units (ps,
# fF). The SRAMs' typical views come last, because they are in ns and pF.
foreach vt {RVT LVT SLVT} {
    read_liberty [list \
        $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty [list $nldm/fakeram7_64x256.lib $nldm/fakeram7_64x21.lib]

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [list \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram7_64x256.lef \
    $platform/lef/fakeram7_64x21.lef]

# The layout bars the same small cells. DFFHQx4 has no scan twin, and scan
# and clock gate cells are placed by the flow and the RTL only.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG*]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Registers keep their names and polarity for the rtl check and for eqcheck.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

set read_options [list -top trf_bank -include $::env(BANK_RTL_DIR)]
if {$depth ne ""} {
    lappend read_options -define TRF_WQ_DEPTH=$depth
}
read_rtl {*}$read_options {*}$::env(BANK_RTL)

read_sdc -read_dir /opt/signoff $::env(BANK_SDC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -stages $out_dir/stages

report_results                > $out_dir/synth_results.txt
report_cell_usage             > $out_dir/synth_stat.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_self_check             > $out_dir/synth_self_check.txt
write_netlist $out_dir/trf_bank.v
