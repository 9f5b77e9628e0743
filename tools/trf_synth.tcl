# ============================================================================
# trf_synth.tcl            gatesyn synthesis of the top level trf
# ============================================================================
# gatesyn tools/trf_synth.tcl OUT_DIR
# The RTL files come from TRF_RTL, the SDC from TRF_SDC, the partition's
# slow Liberty view from TRF_BANK_LIB (empty for a black box).

set out_dir [lindex $argv 0]
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm     $platform/lib/NLDM
set bank_lib [expr {[info exists ::env(TRF_BANK_LIB)] ? $::env(TRF_BANK_LIB) : ""}]
file mkdir $out_dir $out_dir/stages

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Slow corner of the three flavours, RVT first for the units (ps, fF). The
# partition's view comes last.
foreach vt {RVT LVT SLVT} {
    read_liberty [list \
        $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
if {$bank_lib ne ""} {
    read_liberty $bank_lib
}

# Without the partition's abstract, as in CI, the partition stays a black
# box with its RTL's ports and no wire estimate across it.
set lefs [list \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
if {[info exists ::env(TRF_BANK_LEF)] && [file exists $::env(TRF_BANK_LEF)]} {
    lappend lefs $::env(TRF_BANK_LEF)
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $lefs

# The layout bars the same small cells. DFFHQx4 has no scan twin, and scan
# and clock gate cells come from the flow and the RTL only.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG*]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Registers keep their names and polarity for the rtl check and for eqcheck.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n aresetn}

read_rtl -top trf -include $::env(TRF_RTL_DIR) -blackbox trf_bank {*}$::env(TRF_RTL)

read_sdc -read_dir /opt/signoff $::env(TRF_SDC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -stages $out_dir/stages

report_results                > $out_dir/synth_results.txt
report_cell_usage             > $out_dir/synth_stat.txt
report_estimate -path_count 8 > $out_dir/synth_estimate.txt
report_self_check             > $out_dir/synth_self_check.txt
write_netlist $out_dir/trf.v
