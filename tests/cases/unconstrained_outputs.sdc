create_clock -name clk -period 1111 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_input_delay -clock clk 445 [all_inputs]
