# mce_top, functional mode (ps, fF)

# core clock, through the core_clk scan mux to the top and all four partitions
create_clock -name core_clk -period 888.9 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# fabric clock, through the hclk scan mux
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# Site clocks, one per partition, timed at the fast end of +/-100 ppm.
foreach site {0 1 2 3} {
  create_clock -name site_clk$site -period 2559.7 [get_ports site_clk$site]
  set_clock_uncertainty -setup 60 [get_clocks site_clk$site]
  set_clock_uncertainty -hold 10 [get_clocks site_clk$site]
}

# Functional mode: scan_mode low makes every clock mux pass its functional
# clock, and scan_en low selects the functional input of every scan flop.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/mce_electrical.sdc

# The covariance SRAM view exists only at the typical corner, so its delays
# carry another 10% at every corner.
set typical_only [get_lib_cells {*/fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

source /opt/signoff/sdc.tcl

# ingress
# Each site's stream goes straight to its partition through the port buffers.
foreach site {0 1 2 3} {
  set inputs [get_ports "s${site}_axis_tdata[*] s${site}_axis_tuser[*] s${site}_axis_tvalid s${site}_axis_tlast"]
  set outputs [get_ports s${site}_axis_tready]
  set reference [at_mean_arrival site_clk$site]
  set_input_delay {*}$reference -max 1150 $inputs
  set_input_delay {*}$reference -min 0 $inputs
  set_output_delay {*}$reference -max 1150 $outputs
  set_output_delay {*}$reference -min 0 $outputs
}

# egress
# The 355 ps count from the mean clock arrival at our registers, which is
# about the equalizer's, not from the core_clk port.
set egress_inputs [get_ports m_axis_tready]
set egress_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tvalid m_axis_tlast}]
set core_reference [at_mean_arrival core_clk]
set_input_delay {*}$core_reference -max 355 $egress_inputs
set_input_delay {*}$core_reference -min 0 $egress_inputs
set_output_delay {*}$core_reference -max 355 $egress_outputs
set_output_delay {*}$core_reference -min 0 $egress_outputs

# configuration port
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set host_reference [at_mean_arrival hclk]
set_input_delay {*}$host_reference -max 1375 $ahb_inputs
set_input_delay {*}$host_reference -min 0 $ahb_inputs
set_output_delay {*}$host_reference -max 1375 $ahb_outputs
set_output_delay {*}$host_reference -min 0 $ahb_outputs

# test port
# Idle in this mode, but timed against the clock of its chain: chain 4P+3 runs
# in partition P's site domain, chain 23 holds the top's hclk flops, and every
# other chain is on core_clk. A partition gives its own chain ports 440 ps
# outside, and the top's wire from the north edge to a partition's pins takes
# 130 to 190 ps of that at SS (run r21), so the top's ports get 200 ps.
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23} {
  set reference $core_reference
  if {$chain < 16 && $chain % 4 == 3} {
    set reference [at_mean_arrival site_clk[expr {$chain / 4}]]
  }
  if {$chain == 23} {
    set reference $host_reference
  }
  set_input_delay {*}$reference -max 200 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$reference -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$reference -max 200 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$reference -min 0 [get_ports "scan_out\[$chain\]"]
}

source constraints/mce_top.crossings.sdc
source constraints/mce_top.resets.sdc
