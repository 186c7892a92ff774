# ============================================================================
# mctf_top_flow.sdc : top constraints for placement and repair
# ============================================================================

source constraints/mctf_top_func.sdc

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# The flow leaves scan_en free so that it also repairs hold on the shift
# paths, while sign-off holds it by case analysis in each mode. scan_en
# changes only at the tester's 100 MHz, between shift and capture, and never
# while the filter runs (the top bench asserts at least ten clk cycles
# between changes). Its paths to the clk registers get ten clk cycles, and
# hold stays on the launch edge.
set_multicycle_path -setup 10 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -hold  9  -from [get_ports scan_en] -to [get_clocks clk]

# scan_en also reaches the scan enables of the pclk registers, which makes it
# an asynchronous input there. It is bounded to one pclk period, and its hold
# check is dropped.
set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk] $pclk_period
set_false_path -hold                -from [get_ports scan_en] -to [get_clocks pclk]
