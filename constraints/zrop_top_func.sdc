# ============================================================================
# zrop_top_func.sdc : top constraints in functional mode
# ============================================================================
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# scan_en is held low in functional operation.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The plane buffer SRAM model has a typical view only, so it takes twice the
# derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# clk interfaces
# ----------------------------------------------------------------------------
set core [at_mean_arrival clk]

# Rasterizer input
set_input_delay {*}$core -max 450 [get_ports rast_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports rast_* -filter "direction == input"]
set_output_delay {*}$core -max 450 [get_ports rast_ready]
set_output_delay {*}$core -min 0 [get_ports rast_ready]

# Blend output
set_output_delay {*}$core -max 500 [get_ports blend_*]
set_output_delay {*}$core -min 0 [get_ports blend_*]

# Bin load and store streams
set_input_delay {*}$core -max 550 [get_ports bin_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports bin_* -filter "direction == input"]
set_output_delay {*}$core -max 550 [get_ports bin_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports bin_* -filter "direction == output"]

# Scan ports carry no functional data. The core chains, 0 to 7 through the
# slices and 9 to 12 through the top's own flops, get the rasterizer's
# budget so that their ends stay timed.
set core_scan_in {}
set core_scan_out {}
foreach chain {0 1 2 3 4 5 6 7 9 10 11 12} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 450 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 450 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# Chains 0 to 7 run from their scan_in port through a slice to their
# scan_out port, across about 650 um of the die and the slice's own scan
# arc. In func mode scan_en is held at 0 (case analysis above): scan_in
# reaches only scan flops' SI pins, which the flops ignore while SE is 0,
# and scan_out is a test output that the GPU leaves unread outside shift
# (doc/integration.rst). Their setup checks in func are therefore false;
# they are timed in shift (constraints/zrop_top_shift.sdc), and their hold
# checks stay in func. scripts/check_scan_func.tcl shows on the final
# netlists that these ports reach and leave only scan pins.
set slice_scan_in {}
set slice_scan_out {}
foreach chain {0 1 2 3 4 5 6 7} {
  lappend slice_scan_in [get_ports "scan_in\[$chain\]"]
  lappend slice_scan_out [get_ports "scan_out\[$chain\]"]
}
set_false_path -setup -from $slice_scan_in
set_false_path -setup -to $slice_scan_out

# ----------------------------------------------------------------------------
# hclk interfaces
# ----------------------------------------------------------------------------
set fabric [at_mean_arrival hclk]

# AHB-Lite slave
set_input_delay {*}$fabric -max 1000 [get_ports ahb_* -filter "direction == input"]
set_input_delay {*}$fabric -min 0 [get_ports ahb_* -filter "direction == input"]
set_output_delay {*}$fabric -max 1000 [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$fabric -min 0 [get_ports ahb_* -filter "direction == output"]

# The fabric chain gets the AHB-Lite budget so that its ends stay timed.
set_input_delay {*}$fabric -max 1000 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max 1000 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[8]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n and hresetn are asynchronous at the port and enter through two-stage
# synchronizers. The bound keeps the port-to-first-stage wire within one
# period of its clock, and there is no hold relation to a foreign source.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# ----------------------------------------------------------------------------
# clk and hclk crossing
# ----------------------------------------------------------------------------
# The request, acknowledge and core reset state cross through synchronizers,
# and the address, write data and read data are held stable for the whole
# handshake. Each direction is bounded to one core period so that held data
# settle before the synchronized control can sample them; hold has no meaning
# between the asynchronous clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
