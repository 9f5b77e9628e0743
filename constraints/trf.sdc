# ============================================================================
# trf.sdc                  top-level constraints by mode
# ============================================================================
# Times in ps, loads in fF.

# SIGNOFF_MODE is func or shift in sign-off. Synthesis and layout leave it
# unset and get "flow": functional clocks with scan_en free, so that the
# chain paths are timed and get hold repair at the functional period.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "trf.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set clk_period(func)   1000.0
set clk_period(flow)   1000.0
set clk_period(shift) 10000.0

set aclk_period(func)   2000.0
set aclk_period(flow)   2000.0
set aclk_period(shift) 10000.0

create_clock -name clk -period $clk_period($mode) [get_ports clk]

# aclk is clk divided by two outside the block, rising edges aligned at the
# ports. It is a clock of its own on its port, and the paths between the two
# clocks are timed as ordinary paths, one clk period each, with no groups.
create_clock -name aclk -period $aclk_period($mode) \
    -waveform [list 0.0 [expr {$aclk_period($mode) / 2.0}]] [get_ports aclk]

set_clock_uncertainty -setup 30.0 [get_clocks {clk aclk}]
set_clock_uncertainty -hold   8.0 [get_clocks {clk aclk}]

# Built to 85 ps at SS, which reads about 55 ps at TT by the SS to TT
# slew ratio of 1.56 on the tree's buffers, inside the 60 ps clock pin limit.
set_max_transition -clock_path 85.0 [get_clocks {clk aclk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# scan_en is low in functional operation, so the scan data pins of the flops
# and the test enables of the clock gates carry no functional path.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# Every scan input feeds only scan data pins, of the top's flops or of a
# partition's chain, which scan_en low deselects, and the scan shift check
# refuses any other load. The partitions' views time their chain inputs
# whatever scan_en is, so setup from scan_in is left out wherever the
# functional period applies. Hold stays.
if {$mode in {func flow}} {
    set_false_path -setup -from [get_ports {scan_in[*]}]
}

# The shift mode leaves scan_en free. Its tree to the scan enables of the
# flops and the partitions and to the test enables of the clock gates is
# timed there for setup and hold at the 10 ns shift period, beside the
# chains and the capture paths.

# In the flow, scan_en is free so that the chains get hold repair at the
# functional period. Its tree to some 14,000 scan enables switches only at
# the shift period, where the shift mode times it, so setup from it is left
# out here to keep repair off it. Its hold stays.
if {$mode eq "flow"} {
    set_false_path -setup -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# Ports by interface
# ----------------------------------------------------------------------------
proc trf_ports {direction patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq $direction} {
            lappend names [get_full_name $port]
        }
    }
    return [get_ports $names]
}

source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

# Chains 0 to 79 shift on clk, chain 80 on aclk.
set clk_scan_in   {scan_en}
set clk_scan_out  {}
for {set chain 0} {$chain < 80} {incr chain} {
    lappend clk_scan_in  "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}
set clk_scan_in   [get_ports $clk_scan_in]
set clk_scan_out  [get_ports $clk_scan_out]
set aclk_scan_in  [get_ports {scan_in[80]}]
set aclk_scan_out [get_ports {scan_out[80]}]

if {$mode eq "shift"} {
    # Shift: 2000 ps of the period lies outside on every port.
    set clk_inputs  [concat [trf_ports input  {ld_* st_* opnd_* res_* tile_* rst_n}] $clk_scan_in]
    set clk_outputs [concat [trf_ports output {ld_* st_* opnd_* res_* tile_* sts_*}] $clk_scan_out]
    set aclk_inputs  [concat [trf_ports input  {s_axi_* aresetn}] $aclk_scan_in]
    set aclk_outputs [concat [trf_ports output {s_axi_*}] $aclk_scan_out]

    set_input_delay  {*}$clk_outside  -max 2000.0 $clk_inputs
    set_input_delay  {*}$clk_outside  -min    0.0 $clk_inputs
    set_output_delay {*}$clk_outside  -max 2000.0 $clk_outputs
    set_output_delay {*}$clk_outside  -min    0.0 $clk_outputs
    set_input_delay  {*}$aclk_outside -max 2000.0 $aclk_inputs
    set_input_delay  {*}$aclk_outside -min    0.0 $aclk_inputs
    set_output_delay {*}$aclk_outside -max 2000.0 $aclk_outputs
    set_output_delay {*}$aclk_outside -min    0.0 $aclk_outputs
} else {
    # Row streams, tile ops and status on clk: the time outside the block in
    # each interface's budget.
    foreach {patterns budget} {
        ld_*     450.0
        st_*     500.0
        opnd_*   350.0
        res_*    350.0
        tile_*   550.0
        sts_*    500.0
    } {
        set inputs  [trf_ports input  $patterns]
        set outputs [trf_ports output $patterns]
        if {[llength $inputs]} {
            set_input_delay  {*}$clk_outside -max $budget $inputs
            set_input_delay  {*}$clk_outside -min    0.0  $inputs
        }
        if {[llength $outputs]} {
            set_output_delay {*}$clk_outside -max $budget $outputs
            set_output_delay {*}$clk_outside -min    0.0  $outputs
        }
    }

    # The store data outputs leave from the store return's head registers,
    # which sit on another branch of the clk trunk than many registers. In
    # flat timing the budget reference is the register nearest the mean of
    # all registers, partitions' included, and a reference on another
    # trunk branch leaves less shared clock path to the pessimism credit:
    # the flat session read st_data[191] 67 ps below the top's own sign-off
    # (run trf 26). The top's own reference moves from build to build as
    # well, and one build's routed repair stage found st_data[259] at
    # -24.8 ps (run trf 27). The flow repairs the store outputs to a budget
    # 80 ps tighter; sign-off's modes keep the interface's budget.
    #
    # st_ready selects the hold of every store head register, some of which
    # stand in the west channels by the store data outputs, so its paths
    # cross the channel to the spine and back. Sign-off's extraction reads
    # those wires slower than the flow's: the routed repair stage read
    # st_ready to u_st_return.head_word[348] 10.3 ps above sign-off in run
    # trf 28 and 16.3 ps above it in a build of run trf 29. The flow
    # repairs st_ready to a budget 20 ps tighter; sign-off's modes keep the
    # interface's budget.
    if {$mode eq "flow"} {
        set_output_delay {*}$clk_outside -max [expr {500.0 + 80.0}] [trf_ports output st_*]
        set_input_delay  {*}$clk_outside -max [expr {500.0 + 20.0}] [get_ports st_ready]
    }

    # Register port on aclk
    set axi_inputs  [trf_ports input  s_axi_*]
    set axi_outputs [trf_ports output s_axi_*]
    set_input_delay  {*}$aclk_outside -max 900.0 $axi_inputs
    set_input_delay  {*}$aclk_outside -min   0.0 $axi_inputs
    set_output_delay {*}$aclk_outside -max 900.0 $axi_outputs
    set_output_delay {*}$aclk_outside -min   0.0 $axi_outputs

    # Resets and scan: half the period of their clock
    set_input_delay  {*}$clk_outside  -max  500.0 [concat [get_ports rst_n] $clk_scan_in]
    set_input_delay  {*}$clk_outside  -min    0.0 [concat [get_ports rst_n] $clk_scan_in]
    set_output_delay {*}$clk_outside  -max  500.0 $clk_scan_out
    set_output_delay {*}$clk_outside  -min    0.0 $clk_scan_out
    set_input_delay  {*}$aclk_outside -max 1000.0 [concat [get_ports aresetn] $aclk_scan_in]
    set_input_delay  {*}$aclk_outside -min    0.0 [concat [get_ports aresetn] $aclk_scan_in]
    set_output_delay {*}$aclk_outside -max 1000.0 $aclk_scan_out
    set_output_delay {*}$aclk_outside -min    0.0 $aclk_scan_out
}
