# SCAN CONTROLS
# The controls reach both domains, so they are timed against both clocks.
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -max $port_budget $scan_controls
set_input_delay {*}$core_outside -min 0 $scan_controls
set_input_delay {*}$host_outside -max $port_budget -add_delay $scan_controls
set_input_delay {*}$host_outside -min 0 -add_delay $scan_controls

# SCAN CHAINS
# The stitcher numbers the chains by domain, largest first, so the last chain is the only one on aclk, and each
# chain's ports are timed against its own clock. Against the other clock a scan port became a crossing whose bound
# the port budget and mean latency alone exceed, which kept the hold repair off the aclk chain's first flop.
set host_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_chains {}
for {set chain 0} {$chain < $host_chain} {incr chain} {
  lappend core_chains $chain
}
set core_scan_inputs [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set host_scan_input [get_ports [format {scan_in[%d]} $host_chain]]
set host_scan_output [get_ports [format {scan_out[%d]} $host_chain]]

set_input_delay {*}$core_outside -max $port_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $port_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

set_input_delay {*}$host_outside -max $port_budget $host_scan_input
set_input_delay {*}$host_outside -min 0 $host_scan_input
set_output_delay {*}$host_outside -max $port_budget $host_scan_output
set_output_delay {*}$host_outside -min 0 $host_scan_output
