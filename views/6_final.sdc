###############################################################################
# Created by write_sdc
###############################################################################
current_design mce_site
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name core_clk -period 888.9000 [get_ports {core_clk}]
set_clock_uncertainty -setup 25.0000 core_clk
set_clock_uncertainty -hold 10.0000 core_clk
set_propagated_clock [get_clocks {core_clk}]
create_clock -name site_clk -period 2559.7000 [get_ports {site_clk}]
set_clock_uncertainty -setup 60.0000 site_clk
set_clock_uncertainty -hold 10.0000 site_clk
set_propagated_clock [get_clocks {site_clk}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {core_srst_n}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {core_srst_n}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_addr[0]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_addr[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_addr[1]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_addr[1]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_addr[2]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_addr[2]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_addr[3]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_addr[3]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_addr[4]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_addr[4]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_addr[5]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_addr[5]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_addr[6]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_addr[6]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_addr[7]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_addr[7]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_addr[8]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_addr[8]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_addr[9]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_addr[9]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_en}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_en}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_addr[0]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_addr[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_addr[1]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_addr[1]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_addr[2]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_addr[2]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_addr[3]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_addr[3]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_addr[4]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_addr[4]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_addr[5]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_addr[5]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rd}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rd}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[0]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[10]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[10]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[11]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[11]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[12]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[12]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[13]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[13]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[14]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[14]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[15]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[15]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[16]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[16]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[17]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[17]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[18]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[18]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[19]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[19]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[1]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[1]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[20]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[20]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[21]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[21]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[22]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[22]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[23]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[23]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[24]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[24]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[25]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[25]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[26]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[26]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[27]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[27]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[28]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[28]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[29]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[29]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[2]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[2]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[30]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[30]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[31]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[31]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[3]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[3]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[4]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[4]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[5]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[5]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[6]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[6]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[7]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[7]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[8]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[8]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[9]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wdata[9]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wr}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_wr}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[0]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[10]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[10]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[11]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[11]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[12]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[12]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[13]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[13]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[14]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[14]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[15]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[15]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[16]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[16]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[17]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[17]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[18]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[18]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[19]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[19]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[1]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[1]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[20]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[20]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[21]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[21]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[22]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[22]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[23]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[23]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[24]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[24]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[25]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[25]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[26]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[26]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[27]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[27]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[28]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[28]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[29]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[29]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[2]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[2]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[30]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[30]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[31]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[31]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[32]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[32]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[33]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[33]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[34]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[34]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[35]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[35]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[36]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[36]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[37]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[37]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[38]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[38]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[39]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[39]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[3]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[3]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[40]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[40]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[41]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[41]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[42]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[42]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[43]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[43]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[44]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[44]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[45]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[45]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[46]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[46]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[47]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[47]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[48]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[48]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[49]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[49]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[4]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[4]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[50]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[50]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[51]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[51]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[52]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[52]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[53]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[53]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[54]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[54]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[55]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[55]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[56]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[56]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[57]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[57]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[58]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[58]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[59]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[59]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[5]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[5]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[60]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[60]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[61]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[61]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[62]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[62]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[63]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[63]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[6]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[6]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[7]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[7]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[8]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[8]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[9]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[9]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tlast}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tlast}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tuser[0]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tuser[0]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tuser[10]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tuser[10]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tuser[11]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tuser[11]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tuser[12]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tuser[12]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tuser[13]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tuser[13]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tuser[14]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tuser[14]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tuser[15]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tuser[15]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tuser[1]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tuser[1]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tuser[2]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tuser[2]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tuser[3]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tuser[3]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tuser[4]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tuser[4]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tuser[5]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tuser[5]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tuser[6]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tuser[6]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tuser[7]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tuser[7]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tuser[8]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tuser[8]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tuser[9]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tuser[9]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tvalid}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tvalid}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_release[0]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_release[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_release[1]}]
set_input_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_release[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[0]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[10]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[10]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[11]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[11]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[12]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[12]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[13]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[13]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[14]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[14]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[15]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[15]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[16]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[16]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[17]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[17]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[18]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[18]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[19]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[19]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[1]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[20]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[20]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[21]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[21]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[22]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[22]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[23]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[23]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[24]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[24]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[25]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[25]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[26]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[26]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[27]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[27]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[28]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[28]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[29]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[29]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[2]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[30]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[30]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[31]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[31]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[32]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[32]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[33]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[33]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[34]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[34]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[35]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[35]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[36]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[36]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[37]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[37]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[38]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[38]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[39]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[39]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[3]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[40]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[40]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[41]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[41]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[42]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[42]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[43]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[43]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[44]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[44]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[45]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[45]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[46]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[46]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[47]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[47]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[48]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[48]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[49]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[49]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[4]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[50]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[50]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[51]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[51]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[52]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[52]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[53]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[53]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[54]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[54]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[55]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[55]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[56]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[56]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[57]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[57]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[58]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[58]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[59]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[59]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[5]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[60]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[60]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[61]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[61]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[62]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[62]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[63]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[63]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[6]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[7]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[8]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[8]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[9]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {grid_rd_data[9]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[0]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[10]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[10]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[11]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[11]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[12]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[12]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[13]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[13]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[14]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[14]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[15]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[15]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[16]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[16]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[17]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[17]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[18]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[18]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[19]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[19]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[1]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[20]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[20]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[21]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[21]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[22]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[22]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[23]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[23]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[24]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[24]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[25]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[25]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[26]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[26]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[27]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[27]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[28]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[28]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[29]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[29]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[2]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[30]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[30]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[31]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[31]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[3]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[4]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[4]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[5]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[5]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[6]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[6]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[7]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[7]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[8]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[8]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[9]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rdata[9]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rvalid}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {reg_rvalid}]
set_output_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tready}]
set_output_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {s_axis_tready}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {site_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 1200.0000 -clock [get_clocks {site_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.mark_first[39]$_DFFE_PP_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_ready[0]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_ready[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_ready[1]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_ready[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time0[0]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time0[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time0[10]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time0[10]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time0[11]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time0[11]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time0[12]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time0[12]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time0[13]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time0[13]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time0[14]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time0[14]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time0[15]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time0[15]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time0[1]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time0[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time0[2]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time0[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time0[3]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time0[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time0[4]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time0[4]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time0[5]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time0[5]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time0[6]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time0[6]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time0[7]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time0[7]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time0[8]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time0[8]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time0[9]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time0[9]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time1[0]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time1[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time1[10]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time1[10]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time1[11]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time1[11]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time1[12]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time1[12]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time1[13]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time1[13]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time1[14]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time1[14]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time1[15]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time1[15]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time1[1]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time1[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time1[2]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time1[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time1[3]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time1[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time1[4]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time1[4]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time1[5]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time1[5]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time1[6]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time1[6]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time1[7]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time1[7]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time1[8]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time1[8]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time1[9]}]
set_output_delay 440.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_dsp.u_nco1.multiplier[12]$_DFF_P_/CLK}] [get_ports {sym_time1[9]}]
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_ingress.header_time[0]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[10]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[11]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[12]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[13]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[14]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[15]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[16]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[17]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[18]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[19]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[1]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[20]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[21]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[22]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[23]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[24]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[25]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[26]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[27]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[28]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[29]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[2]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[30]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[31]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[32]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[33]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[34]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[35]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[36]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[37]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[38]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[39]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[3]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[40]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[41]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[42]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[43]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[44]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[45]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[46]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[47]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[48]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[49]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[4]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[50]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[51]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[52]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[53]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[54]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[55]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[56]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[57]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[58]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[59]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[5]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[60]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[61]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[62]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[63]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[6]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[7]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[8]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[9]$_DFFE_PP_}]]\
    -to [list [get_pins {u_ingress.beat_time[0]$_DFFE_PP_/D}]\
           [get_pins {u_ingress.beat_time[10]$_DFFE_PP_/D}]\
           [get_pins {u_ingress.beat_time[11]$_DFFE_PP_/D}]\
           [get_pins {u_ingress.beat_time[12]$_DFFE_PP_/D}]\
           [get_pins {u_ingress.beat_time[13]$_DFFE_PP_/D}]\
           [get_pins {u_ingress.beat_time[14]$_DFFE_PP_/D}]\
           [get_pins {u_ingress.beat_time[15]$_DFFE_PP_/D}]\
           [get_pins {u_ingress.beat_time[1]$_DFFE_PP_/D}]\
           [get_pins {u_ingress.beat_time[2]$_DFFE_PP_/D}]\
           [get_pins {u_ingress.beat_time[3]$_DFFE_PP_/D}]\
           [get_pins {u_ingress.beat_time[4]$_DFFE_PP_/D}]\
           [get_pins {u_ingress.beat_time[5]$_DFFE_PP_/D}]\
           [get_pins {u_ingress.beat_time[6]$_DFFE_PP_/D}]\
           [get_pins {u_ingress.beat_time[7]$_DFFE_PP_/D}]\
           [get_pins {u_ingress.beat_time[8]$_DFFE_PP_/D}]\
           [get_pins {u_ingress.beat_time[9]$_DFFE_PP_/D}]] 600.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_ingress.mark_first[0]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[10]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[11]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[12]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[13]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[14]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[15]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[16]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[17]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[18]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[19]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[1]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[20]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[21]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[22]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[23]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[24]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[25]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[26]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[27]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[28]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[29]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[2]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[30]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[31]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[32]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[33]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[34]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[35]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[36]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[37]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[38]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[39]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[3]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[40]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[41]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[42]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[43]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[44]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[45]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[46]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[47]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[48]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[49]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[4]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[50]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[51]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[52]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[53]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[54]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[55]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[56]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[57]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[58]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[59]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[5]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[60]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[61]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[62]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[63]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[6]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[7]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[8]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[9]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[0]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[10]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[11]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[12]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[13]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[14]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[15]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[16]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[17]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[18]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[19]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[1]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[20]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[21]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[22]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[23]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[24]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[25]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[26]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[27]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[28]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[29]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[2]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[30]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[31]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[32]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[33]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[34]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[35]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[36]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[37]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[38]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[39]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[3]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[40]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[41]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[42]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[43]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[44]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[45]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[46]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[47]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[48]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[49]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[4]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[50]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[51]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[52]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[53]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[54]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[55]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[56]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[57]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[58]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[59]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[5]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[60]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[61]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[62]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[63]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[6]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[7]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[8]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[9]$_DFFE_PP_}]]\
    -to [list [get_pins {u_ingress.beat_first$_SDFFE_PP0P_/D}]\
           [get_pins {u_ingress.beat_last$_SDFFE_PP0P_/D}]] 600.0000
set_max_delay -ignore_clock_latency\
    -from [get_ports {site_rst_n}] 600.0000
set_max_delay -ignore_clock_latency\
    -to [get_pins {u_ingress.u_core_request_sync.sync_stage1$_DFF_P_/D}] 600.0000
set_max_delay -ignore_clock_latency\
    -to [get_pins {u_ingress.u_site_request_sync.sync_stage1$_DFF_P_/D}] 600.0000
set_max_delay -ignore_clock_latency\
    -to [list [get_pins {u_ingress.u_header_read_gray_sync.sync_stage1[0]$_DFF_P_/D}]\
           [get_pins {u_ingress.u_header_read_gray_sync.sync_stage1[1]$_DFF_P_/D}]\
           [get_pins {u_ingress.u_header_read_gray_sync.sync_stage1[2]$_DFF_P_/D}]] 600.0000
set_max_delay -ignore_clock_latency\
    -to [list [get_pins {u_ingress.u_read_gray_sync.sync_stage1[0]$_DFF_P_/D}]\
           [get_pins {u_ingress.u_read_gray_sync.sync_stage1[1]$_DFF_P_/D}]\
           [get_pins {u_ingress.u_read_gray_sync.sync_stage1[2]$_DFF_P_/D}]\
           [get_pins {u_ingress.u_read_gray_sync.sync_stage1[3]$_DFF_P_/D}]\
           [get_pins {u_ingress.u_read_gray_sync.sync_stage1[4]$_DFF_P_/D}]\
           [get_pins {u_ingress.u_read_gray_sync.sync_stage1[5]$_DFF_P_/D}]\
           [get_pins {u_ingress.u_read_gray_sync.sync_stage1[6]$_DFF_P_/D}]] 600.0000
set_max_delay -ignore_clock_latency\
    -to [list [get_pins {u_ingress.u_write_gray_sync.sync_stage1[0]$_DFF_P_/D}]\
           [get_pins {u_ingress.u_write_gray_sync.sync_stage1[1]$_DFF_P_/D}]\
           [get_pins {u_ingress.u_write_gray_sync.sync_stage1[2]$_DFF_P_/D}]\
           [get_pins {u_ingress.u_write_gray_sync.sync_stage1[3]$_DFF_P_/D}]\
           [get_pins {u_ingress.u_write_gray_sync.sync_stage1[4]$_DFF_P_/D}]\
           [get_pins {u_ingress.u_write_gray_sync.sync_stage1[5]$_DFF_P_/D}]\
           [get_pins {u_ingress.u_write_gray_sync.sync_stage1[6]$_DFF_P_/D}]] 600.0000
set_false_path -hold\
    -from [list [get_cells {u_ingress.header_time[0]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[10]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[11]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[12]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[13]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[14]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[15]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[16]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[17]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[18]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[19]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[1]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[20]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[21]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[22]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[23]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[24]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[25]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[26]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[27]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[28]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[29]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[2]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[30]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[31]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[32]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[33]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[34]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[35]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[36]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[37]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[38]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[39]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[3]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[40]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[41]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[42]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[43]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[44]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[45]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[46]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[47]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[48]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[49]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[4]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[50]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[51]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[52]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[53]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[54]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[55]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[56]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[57]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[58]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[59]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[5]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[60]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[61]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[62]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[63]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[6]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[7]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[8]$_DFFE_PP_}]\
           [get_cells {u_ingress.header_time[9]$_DFFE_PP_}]]\
    -to [list [get_pins {u_ingress.beat_time[0]$_DFFE_PP_/D}]\
           [get_pins {u_ingress.beat_time[10]$_DFFE_PP_/D}]\
           [get_pins {u_ingress.beat_time[11]$_DFFE_PP_/D}]\
           [get_pins {u_ingress.beat_time[12]$_DFFE_PP_/D}]\
           [get_pins {u_ingress.beat_time[13]$_DFFE_PP_/D}]\
           [get_pins {u_ingress.beat_time[14]$_DFFE_PP_/D}]\
           [get_pins {u_ingress.beat_time[15]$_DFFE_PP_/D}]\
           [get_pins {u_ingress.beat_time[1]$_DFFE_PP_/D}]\
           [get_pins {u_ingress.beat_time[2]$_DFFE_PP_/D}]\
           [get_pins {u_ingress.beat_time[3]$_DFFE_PP_/D}]\
           [get_pins {u_ingress.beat_time[4]$_DFFE_PP_/D}]\
           [get_pins {u_ingress.beat_time[5]$_DFFE_PP_/D}]\
           [get_pins {u_ingress.beat_time[6]$_DFFE_PP_/D}]\
           [get_pins {u_ingress.beat_time[7]$_DFFE_PP_/D}]\
           [get_pins {u_ingress.beat_time[8]$_DFFE_PP_/D}]\
           [get_pins {u_ingress.beat_time[9]$_DFFE_PP_/D}]]
set_false_path -hold\
    -from [list [get_cells {u_ingress.mark_first[0]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[10]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[11]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[12]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[13]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[14]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[15]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[16]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[17]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[18]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[19]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[1]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[20]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[21]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[22]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[23]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[24]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[25]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[26]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[27]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[28]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[29]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[2]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[30]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[31]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[32]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[33]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[34]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[35]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[36]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[37]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[38]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[39]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[3]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[40]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[41]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[42]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[43]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[44]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[45]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[46]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[47]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[48]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[49]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[4]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[50]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[51]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[52]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[53]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[54]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[55]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[56]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[57]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[58]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[59]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[5]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[60]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[61]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[62]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[63]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[6]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[7]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[8]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_first[9]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[0]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[10]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[11]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[12]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[13]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[14]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[15]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[16]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[17]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[18]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[19]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[1]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[20]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[21]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[22]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[23]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[24]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[25]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[26]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[27]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[28]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[29]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[2]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[30]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[31]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[32]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[33]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[34]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[35]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[36]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[37]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[38]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[39]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[3]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[40]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[41]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[42]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[43]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[44]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[45]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[46]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[47]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[48]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[49]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[4]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[50]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[51]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[52]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[53]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[54]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[55]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[56]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[57]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[58]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[59]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[5]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[60]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[61]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[62]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[63]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[6]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[7]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[8]$_DFFE_PP_}]\
           [get_cells {u_ingress.mark_last[9]$_DFFE_PP_}]]\
    -to [list [get_pins {u_ingress.beat_first$_SDFFE_PP0P_/D}]\
           [get_pins {u_ingress.beat_last$_SDFFE_PP0P_/D}]]
set_false_path -hold\
    -from [get_ports {site_rst_n}]
set_false_path -hold\
    -to [list [get_pins {u_ingress.u_core_request_sync.sync_stage1$_DFF_P_/D}]\
           [get_pins {u_ingress.u_header_read_gray_sync.sync_stage1[0]$_DFF_P_/D}]\
           [get_pins {u_ingress.u_header_read_gray_sync.sync_stage1[1]$_DFF_P_/D}]\
           [get_pins {u_ingress.u_header_read_gray_sync.sync_stage1[2]$_DFF_P_/D}]\
           [get_pins {u_ingress.u_read_gray_sync.sync_stage1[0]$_DFF_P_/D}]\
           [get_pins {u_ingress.u_read_gray_sync.sync_stage1[1]$_DFF_P_/D}]\
           [get_pins {u_ingress.u_read_gray_sync.sync_stage1[2]$_DFF_P_/D}]\
           [get_pins {u_ingress.u_read_gray_sync.sync_stage1[3]$_DFF_P_/D}]\
           [get_pins {u_ingress.u_read_gray_sync.sync_stage1[4]$_DFF_P_/D}]\
           [get_pins {u_ingress.u_read_gray_sync.sync_stage1[5]$_DFF_P_/D}]\
           [get_pins {u_ingress.u_read_gray_sync.sync_stage1[6]$_DFF_P_/D}]\
           [get_pins {u_ingress.u_site_request_sync.sync_stage1$_DFF_P_/D}]\
           [get_pins {u_ingress.u_write_gray_sync.sync_stage1[0]$_DFF_P_/D}]\
           [get_pins {u_ingress.u_write_gray_sync.sync_stage1[1]$_DFF_P_/D}]\
           [get_pins {u_ingress.u_write_gray_sync.sync_stage1[2]$_DFF_P_/D}]\
           [get_pins {u_ingress.u_write_gray_sync.sync_stage1[3]$_DFF_P_/D}]\
           [get_pins {u_ingress.u_write_gray_sync.sync_stage1[4]$_DFF_P_/D}]\
           [get_pins {u_ingress.u_write_gray_sync.sync_stage1[5]$_DFF_P_/D}]\
           [get_pins {u_ingress.u_write_gray_sync.sync_stage1[6]$_DFF_P_/D}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 5.0000 [get_ports {reg_rvalid}]
set_load -pin_load 5.0000 [get_ports {s_axis_tready}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[63]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[62]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[61]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[60]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[59]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[58]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[57]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[56]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[55]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[54]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[53]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[52]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[51]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[50]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[49]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[48]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[47]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[46]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[45]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[44]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[43]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[42]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[41]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[40]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[39]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[38]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[37]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[36]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[35]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[34]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[33]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[32]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[31]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[30]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[29]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[28]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[27]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[26]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[25]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[24]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[23]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[22]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[21]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[20]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[19]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[18]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[17]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[16]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[15]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[14]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[13]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[12]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[11]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[10]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[9]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[8]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[7]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[6]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[5]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[4]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[3]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[2]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[1]}]
set_load -pin_load 5.0000 [get_ports {grid_rd_data[0]}]
set_load -pin_load 5.0000 [get_ports {reg_rdata[31]}]
set_load -pin_load 5.0000 [get_ports {reg_rdata[30]}]
set_load -pin_load 5.0000 [get_ports {reg_rdata[29]}]
set_load -pin_load 5.0000 [get_ports {reg_rdata[28]}]
set_load -pin_load 5.0000 [get_ports {reg_rdata[27]}]
set_load -pin_load 5.0000 [get_ports {reg_rdata[26]}]
set_load -pin_load 5.0000 [get_ports {reg_rdata[25]}]
set_load -pin_load 5.0000 [get_ports {reg_rdata[24]}]
set_load -pin_load 5.0000 [get_ports {reg_rdata[23]}]
set_load -pin_load 5.0000 [get_ports {reg_rdata[22]}]
set_load -pin_load 5.0000 [get_ports {reg_rdata[21]}]
set_load -pin_load 5.0000 [get_ports {reg_rdata[20]}]
set_load -pin_load 5.0000 [get_ports {reg_rdata[19]}]
set_load -pin_load 5.0000 [get_ports {reg_rdata[18]}]
set_load -pin_load 5.0000 [get_ports {reg_rdata[17]}]
set_load -pin_load 5.0000 [get_ports {reg_rdata[16]}]
set_load -pin_load 5.0000 [get_ports {reg_rdata[15]}]
set_load -pin_load 5.0000 [get_ports {reg_rdata[14]}]
set_load -pin_load 5.0000 [get_ports {reg_rdata[13]}]
set_load -pin_load 5.0000 [get_ports {reg_rdata[12]}]
set_load -pin_load 5.0000 [get_ports {reg_rdata[11]}]
set_load -pin_load 5.0000 [get_ports {reg_rdata[10]}]
set_load -pin_load 5.0000 [get_ports {reg_rdata[9]}]
set_load -pin_load 5.0000 [get_ports {reg_rdata[8]}]
set_load -pin_load 5.0000 [get_ports {reg_rdata[7]}]
set_load -pin_load 5.0000 [get_ports {reg_rdata[6]}]
set_load -pin_load 5.0000 [get_ports {reg_rdata[5]}]
set_load -pin_load 5.0000 [get_ports {reg_rdata[4]}]
set_load -pin_load 5.0000 [get_ports {reg_rdata[3]}]
set_load -pin_load 5.0000 [get_ports {reg_rdata[2]}]
set_load -pin_load 5.0000 [get_ports {reg_rdata[1]}]
set_load -pin_load 5.0000 [get_ports {reg_rdata[0]}]
set_load -pin_load 5.0000 [get_ports {scan_out[3]}]
set_load -pin_load 5.0000 [get_ports {scan_out[2]}]
set_load -pin_load 5.0000 [get_ports {scan_out[1]}]
set_load -pin_load 5.0000 [get_ports {scan_out[0]}]
set_load -pin_load 5.0000 [get_ports {sym_ready[1]}]
set_load -pin_load 5.0000 [get_ports {sym_ready[0]}]
set_load -pin_load 5.0000 [get_ports {sym_time0[15]}]
set_load -pin_load 5.0000 [get_ports {sym_time0[14]}]
set_load -pin_load 5.0000 [get_ports {sym_time0[13]}]
set_load -pin_load 5.0000 [get_ports {sym_time0[12]}]
set_load -pin_load 5.0000 [get_ports {sym_time0[11]}]
set_load -pin_load 5.0000 [get_ports {sym_time0[10]}]
set_load -pin_load 5.0000 [get_ports {sym_time0[9]}]
set_load -pin_load 5.0000 [get_ports {sym_time0[8]}]
set_load -pin_load 5.0000 [get_ports {sym_time0[7]}]
set_load -pin_load 5.0000 [get_ports {sym_time0[6]}]
set_load -pin_load 5.0000 [get_ports {sym_time0[5]}]
set_load -pin_load 5.0000 [get_ports {sym_time0[4]}]
set_load -pin_load 5.0000 [get_ports {sym_time0[3]}]
set_load -pin_load 5.0000 [get_ports {sym_time0[2]}]
set_load -pin_load 5.0000 [get_ports {sym_time0[1]}]
set_load -pin_load 5.0000 [get_ports {sym_time0[0]}]
set_load -pin_load 5.0000 [get_ports {sym_time1[15]}]
set_load -pin_load 5.0000 [get_ports {sym_time1[14]}]
set_load -pin_load 5.0000 [get_ports {sym_time1[13]}]
set_load -pin_load 5.0000 [get_ports {sym_time1[12]}]
set_load -pin_load 5.0000 [get_ports {sym_time1[11]}]
set_load -pin_load 5.0000 [get_ports {sym_time1[10]}]
set_load -pin_load 5.0000 [get_ports {sym_time1[9]}]
set_load -pin_load 5.0000 [get_ports {sym_time1[8]}]
set_load -pin_load 5.0000 [get_ports {sym_time1[7]}]
set_load -pin_load 5.0000 [get_ports {sym_time1[6]}]
set_load -pin_load 5.0000 [get_ports {sym_time1[5]}]
set_load -pin_load 5.0000 [get_ports {sym_time1[4]}]
set_load -pin_load 5.0000 [get_ports {sym_time1[3]}]
set_load -pin_load 5.0000 [get_ports {sym_time1[2]}]
set_load -pin_load 5.0000 [get_ports {sym_time1[1]}]
set_load -pin_load 5.0000 [get_ports {sym_time1[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_srst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {grid_rd_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_rd}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wr}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tlast}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tvalid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_mode}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {site_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {site_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {grid_rd_addr[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {grid_rd_addr[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {grid_rd_addr[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {grid_rd_addr[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {grid_rd_addr[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {grid_rd_addr[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {grid_rd_addr[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {grid_rd_addr[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {grid_rd_addr[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {grid_rd_addr[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_addr[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_addr[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_addr[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_addr[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_addr[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_addr[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[31]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[30]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[29]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[28]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[27]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[26]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[25]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[24]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[63]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[62]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[61]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[60]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[59]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[58]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[57]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[56]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[55]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[54]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[53]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[52]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[51]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[50]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[49]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[48]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[47]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[46]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[45]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[44]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[43]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[42]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[41]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[40]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[39]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[38]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[37]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[36]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[35]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[34]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[33]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[32]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[31]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[30]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[29]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[28]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[27]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[26]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[25]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[24]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tuser[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tuser[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tuser[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tuser[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tuser[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tuser[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tuser[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tuser[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tuser[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tuser[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tuser[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tuser[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tuser[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tuser[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tuser[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tuser[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {sym_release[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {sym_release[0]}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
###############################################################################
# Design Rules
###############################################################################
set_max_fanout 32.0000 [current_design]
