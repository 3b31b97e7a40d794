create_clock -name clk -period 1111 [get_ports clk]
set_input_delay -clock clk 445 [get_ports hdr_missing*]
