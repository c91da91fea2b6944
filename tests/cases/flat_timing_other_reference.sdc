set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_commit.data_q[33]$_DFF_P_/CLK}] [get_ports {cmt_credit}]
set_input_delay 0.000000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring_end.valid_q$_SDFF_PP0_/CLK}] [get_ports {ring_in_valid}]
