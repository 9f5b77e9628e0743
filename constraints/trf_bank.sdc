# ============================================================================
# trf_bank.sdc             bank partition constraints by mode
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
    error "trf_bank.sdc: unknown mode $mode"
}

# The views copy sets this to leave out the port drivers.
if {![info exists trf_views]} {
    set trf_views 0
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set period(func)  1000.0
set period(flow)  1000.0
set period(shift) 10000.0

create_clock -name clk -period $period($mode) [get_ports clk]
set_clock_uncertainty -setup 30.0 [get_clocks clk]
set_clock_uncertainty -hold   8.0 [get_clocks clk]

# Built to 85 ps at SS, which reads about 55 ps at TT by the SS to TT
# slew ratio of 1.56 on the tree's buffers, inside the 60 ps clock pin limit.
set_max_transition -clock_path 85.0 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# scan_en is low in functional operation, so the scan data pins of the flops
# and the test enables of the clock gates carry no functional path.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# The shift mode leaves scan_en free, so that its tree to the scan enables
# and the clock gates' test enables is timed for setup and hold at the 10 ns
# shift period, beside the chains and the capture paths.

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x21]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram7_64x21]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
if {!$trf_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set request      [get_ports {rst_n req_*}]
set write_request [get_ports {req_wr_*}]
set read_request  [get_ports {rst_n req_rd_*}]
set read_return  [get_ports {rd_*}]

if {$mode eq "shift"} {
    # Shift: 2000 ps of the period lies outside on every port. The write
    # request keeps its functional minimum, since the same registers and
    # tree launch it, and scan_en does not stop its hold check at D.
    set_input_delay  {*}$outside -max 2000.0 [concat $request $scan_inputs]
    set_input_delay  {*}$outside -min    0.0 [concat $read_request $scan_inputs]
    set_input_delay  {*}$outside -min   15.0 $write_request
    set_output_delay {*}$outside -max 2000.0 [concat $read_return $scan_outputs]
    set_output_delay {*}$outside -min    0.0 [concat $read_return $scan_outputs]
} else {
    # Requests and the reset copy are driven in cycle g+1 from the top's
    # request and write bus registers, through the 2:1 write select beside
    # each partition and up to 175 um of buffered spine wire. Outside: 60 ps
    # clock to output, 30 ps select, 230 ps of wire and repeaters and 80 ps
    # of skew and spread between the levels, 400 ps in all. The input
    # register here keeps the remaining 570 ps after uncertainty.
    set_input_delay  {*}$outside -max 400.0 $request

    # The write row always passes the write select and the spine's
    # repeaters. At FF its earliest bit reached a partition pin 29.3 ps
    # after the partition's mean register arrival in release 1.1's top
    # (early derate in, uncertainty and pessimism removal out), so 15 ps is
    # the least outside. The read request and the reset copy come straight
    # from a register of the top, which may stand at the pin.
    set_input_delay  {*}$outside -min  15.0 $write_request
    set_input_delay  {*}$outside -min   0.0 $read_request

    # The returned row leaves the output register in cycle g+5 for the read
    # bus, the top's 8:1 select and the FIFO bypass into the port register.
    # Outside: up to 300 um of buffered wire across the spine (300 ps), three
    # select levels (90 ps), the bypass (30 ps), setup (30 ps) and 80 ps of
    # skew and spread, 530 ps in all, which leaves 440 ps here.
    set_output_delay {*}$outside -max 530.0 $read_return
    set_output_delay {*}$outside -min   0.0 $read_return

    # Scan ports carry no functional data: half the period on each side.
    set_input_delay  {*}$outside -max 500.0 $scan_inputs
    set_input_delay  {*}$outside -min   0.0 $scan_inputs
    set_output_delay {*}$outside -max 500.0 $scan_outputs
    set_output_delay {*}$outside -min   0.0 $scan_outputs
}
