# ============================================================================
# shift.sdc
# Scan shift mode constraints of the demosaic block
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives both clock pins at 25 MHz in phase, so the two clocks
# share one waveform and are timed together.
create_clock -name clk      -period 40.0 [get_ports clk]
create_clock -name axil_clk -period 40.0 [get_ports axil_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# The same pin skew as in functional mode applies between the domains.
set_clock_uncertainty -setup 0.35 -from [get_clocks clk]      -to [get_clocks axil_clk]
set_clock_uncertainty -setup 0.35 -from [get_clocks axil_clk] -to [get_clocks clk]
set_clock_uncertainty -hold  0.15 -from [get_clocks clk]      -to [get_clocks axil_clk]
set_clock_uncertainty -hold  0.15 -from [get_clocks axil_clk] -to [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_mode bypasses the reset synchronizers for the whole test. scan_en is
# left free, so that this mode times the shift paths, the capture paths and
# the enable itself at the tester's clock. Its input delay is set with the
# scan ports below.
set_case_analysis 1 [get_ports scan_mode]

# The tester holds both resets inactive while the chains shift. With
# scan_mode high they reach every clear pin directly, so a pulse would empty
# the chains.
set_case_analysis 1 [get_ports {rst_n axil_rst_n}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The tester reaches the clocks through the SoC clock tree, whose last stage
# is a strong buffer next to the block.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk axil_clk}]

# Every other input is driven through a mid-size buffer at the neighbouring
# block or the test access logic.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]

# An output sees an input buffer and a short wire, about 10 fF in all.
set_load 0.010 [all_outputs]

set_max_fanout 8 [current_design]

# The SRAM Liberty limits A_DOUT to 6.4e-14 pF, a unit slip for 0.064 pF
# that no load can meet. The intended limit is given here for those pins.
set_max_capacitance 0.064 [get_pins -hierarchical *u_macro/A_DOUT*]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set core_arrival     [at_mean_arrival clk]
set register_arrival [at_mean_arrival axil_clk]

# Chain 7 holds the axil_clk registers, chains 0 to 6 the clk registers. The
# tester allows a quarter of the shift period on either side.
set core_scan_in      [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out     [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set register_scan_in  [get_ports {scan_in[7]}]
set register_scan_out [get_ports {scan_out[7]}]

set_input_delay  {*}$core_arrival     -max 10.0 $core_scan_in
set_input_delay  {*}$core_arrival     -min 0.0  $core_scan_in
set_output_delay {*}$core_arrival     -max 10.0 $core_scan_out
set_output_delay {*}$core_arrival     -min 0.0  $core_scan_out
set_input_delay  {*}$register_arrival -max 10.0 $register_scan_in
set_input_delay  {*}$register_arrival -min 0.0  $register_scan_in
set_output_delay {*}$register_arrival -max 10.0 $register_scan_out
set_output_delay {*}$register_arrival -min 0.0  $register_scan_out

# The tester changes scan_en in the same window as the scan data. It reaches
# the scan enable pin of every scan flip-flop and the test enable of every
# clock gate, in both domains, and must settle there within the shift cycle.
set_input_delay  {*}$core_arrival -max 10.0 [get_ports scan_en]
set_input_delay  {*}$core_arrival -min 0.0  [get_ports scan_en]

# ----------------------------------------------------------------------------
# Functional ports (clk)
# ----------------------------------------------------------------------------

# The pixel ports carry no test data while the chains shift, but they still
# toggle and are held to the tester's window.
set pixel_inputs  [get_ports {s_axis_* m_axis_tready}]
set pixel_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser m_axis_tlast}]

set_input_delay  {*}$core_arrival -max 10.0 $pixel_inputs
set_input_delay  {*}$core_arrival -min 0.0  $pixel_inputs
set_output_delay {*}$core_arrival -max 10.0 $pixel_outputs
set_output_delay {*}$core_arrival -min 0.0  $pixel_outputs

# ----------------------------------------------------------------------------
# Functional ports (axil_clk)
# ----------------------------------------------------------------------------

set register_inputs  [get_ports -filter "direction == input"  s_axil_*]
set register_outputs [get_ports -filter "direction == output" s_axil_*]

set_input_delay  {*}$register_arrival -max 10.0 $register_inputs
set_input_delay  {*}$register_arrival -min 0.0  $register_inputs
set_output_delay {*}$register_arrival -max 10.0 $register_outputs
set_output_delay {*}$register_arrival -min 0.0  $register_outputs
