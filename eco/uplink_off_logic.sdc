# budgets inside the release 1.0 clock cycle
# Register outputs arrive early. The D nets of release 1.0 registers arrive
# late, after their own logic, which has to keep its margin, so each of them
# is joined by one gate at the end.
create_clock -name clk -period 1176
set_input_delay 150 -clock clk [all_inputs]
set_input_delay 1000 -clock clk [get_ports {rdata_d[*] connected_d[*] used4_d[*]}]
set_output_delay 200 -clock clk [all_outputs]
set_output_delay 100 -clock clk [get_ports {rdata_next[*] connected_next[*] used4_next[*]}]
set_load 2 [all_outputs]

# bus clock
# The bus slave's ports and registers are on hclk, which has three times the
# period, so the added decode has room.
create_clock -name hclk -period 3333
set bus_inputs [get_ports {fabric_reset_n hsel hready htrans_1 hwrite haddr_word[*] state_n[*] hreadyout_n hrdata_n[*]}]
set_input_delay 150 -clock hclk $bus_inputs
set_input_delay 2500 -clock hclk [get_ports {state_d[*] hreadyout_d hrdata_d[*]}]
set_output_delay 200 -clock hclk [get_ports {state_next[*] hreadyout_next hrdata_next[*]}]
