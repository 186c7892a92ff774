# ============================================================================
# mctf_engine.sdc : engine clock, interfaces and derates by mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

source constraints/mctf_derates.sdc

# The SRAM macros have a typical view only, so they take twice the derate.
# Their setup and hold checks are both raised by it, because a hold check
# scaled below 1 would shrink the hold requirement.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -early 1.10 -cell_check [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_check [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Clock arrival reference
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

# Reset and dispatch
set dispatch_inputs [get_ports {rst_n row_valid row_index[*] cfg_valid cfg_address[*] cfg_data[*]}]
set_input_delay {*}$clk_arrival -max $input_budget $dispatch_inputs
set_input_delay {*}$clk_arrival -min 0             $dispatch_inputs
set_output_delay {*}$clk_arrival -max $output_budget [get_ports row_ready]
set_output_delay {*}$clk_arrival -min 0              [get_ports row_ready]

# Fetch request
set fetch_outputs [get_ports {fetch_valid fetch_plane[*] fetch_line[*] fetch_column[*] fetch_beats[*]}]
set_input_delay  {*}$clk_arrival -max $input_budget  [get_ports fetch_ready]
set_input_delay  {*}$clk_arrival -min 0              [get_ports fetch_ready]
set_output_delay {*}$clk_arrival -max $output_budget $fetch_outputs
set_output_delay {*}$clk_arrival -min 0              $fetch_outputs

# Read data broadcast
set read_inputs [get_ports {rd_data[*] rd_valid rd_last}]
set_input_delay {*}$clk_arrival -max $input_budget $read_inputs
set_input_delay {*}$clk_arrival -min 0             $read_inputs

# Write beats
set write_outputs [get_ports {wr_valid wr_plane[*] wr_line[*] wr_column[*] wr_data[*] wr_strobe[*] wr_last}]
set_input_delay  {*}$clk_arrival -max $input_budget  [get_ports wr_ready]
set_input_delay  {*}$clk_arrival -min 0              [get_ports wr_ready]
set_output_delay {*}$clk_arrival -max $output_budget $write_outputs
set_output_delay {*}$clk_arrival -min 0              $write_outputs

# Status and memory BIST
set status_outputs [get_ports {sts_block_done sts_idle mbist_done mbist_fail}]
set_input_delay  {*}$clk_arrival -max $input_budget  [get_ports mbist_start]
set_input_delay  {*}$clk_arrival -min 0              [get_ports mbist_start]
set_output_delay {*}$clk_arrival -max $output_budget $status_outputs
set_output_delay {*}$clk_arrival -min 0              $status_outputs

# Scan
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay  {*}$clk_arrival -max $input_budget  $scan_inputs
set_input_delay  {*}$clk_arrival -min 0              $scan_inputs
set_output_delay {*}$clk_arrival -max $output_budget [get_ports {scan_out[*]}]
set_output_delay {*}$clk_arrival -min 0              [get_ports {scan_out[*]}]
