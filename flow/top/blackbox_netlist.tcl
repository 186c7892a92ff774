# ============================================================================
# blackbox_netlist.tcl : top netlist with bare engine black boxes
# ============================================================================

# Yosys keeps the engine's LANES parameter on each black-box instance, which
# the static timer's netlist reader cannot parse. The parameter is dropped, so
# every engine takes its RTL default, as the top instantiates it.
yosys -import

set results $::env(RESULTS_DIR)

read_verilog $results/1_2_yosys.v
setparam -unset LANES t:mctf_engine
write_verilog -noattr -nohex -nodec $results/mctf_top_blackbox.v
