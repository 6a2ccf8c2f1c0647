# late_counts alone: core_clk on its clock port (ps)

create_clock -name core_clk -period 888.9 [get_ports clk]
