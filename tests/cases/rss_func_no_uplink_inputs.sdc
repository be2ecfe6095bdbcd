# clocks
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name hclk -period 3333 [get_ports hclk]
set_clock_uncertainty -setup 100 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# scan enable
# Functional mode holds scan_en low, so scan muxes select functional data and
# clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# grade
set grade_script [file join [file dirname [file normalize [info script]]] .. .. flow grade.tcl]
source $grade_script

source /opt/signoff/sdc.tcl

# core clock ports
set outside [at_mean_arrival clk]

# uplinks
set uplink_inputs [get_ports {up_rx_valid[*] up_rx_data[*] up_tx_ready[*]}]
set uplink_outputs [get_ports {up_rx_ready[*] up_tx_valid[*] up_tx_data[*]}]
set_output_delay {*}$outside -max 640 $uplink_outputs
set_output_delay {*}$outside -min 0 $uplink_outputs

# buffer manager
set manager_inputs [get_ports {enq_valid enq_dest[*] enq_desc[*] dlv_ready[*]}]
set manager_outputs [get_ports {enq_ready enq_full[*] dlv_valid[*] dlv_desc[*] dlv_uplink[*]}]
set_input_delay {*}$outside -max 470 $manager_inputs
set_input_delay {*}$outside -min 0 $manager_inputs
set_output_delay {*}$outside -max 470 $manager_outputs
set_output_delay {*}$outside -min 0 $manager_outputs

# slot and core reset
set slot_inputs [get_ports {slot_pulse slot_id[*] rst_n}]
set_input_delay {*}$outside -max 530 $slot_inputs
set_input_delay {*}$outside -min 0 $slot_inputs

# scan chains 0 to 7 and the enable
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_en}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max 588 $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max 588 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs

# fabric clock ports
set outside [at_mean_arrival hclk]

# AHB slave
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_input_delay {*}$outside -max 1500 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 1500 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# scan chain 8 and the enable
# scan_en also reaches the registers and clock gates of the fabric clock.
set fabric_scan_inputs [get_ports {scan_in[8]}]
set fabric_scan_outputs [get_ports {scan_out[8]}]
set scan_enable [get_ports scan_en]
set_input_delay {*}$outside -max 588 $fabric_scan_inputs
set_input_delay {*}$outside -min 0 $fabric_scan_inputs
set_input_delay {*}$outside -max 588 -add_delay $scan_enable
set_input_delay {*}$outside -min 0 -add_delay $scan_enable
set_output_delay {*}$outside -max 588 $fabric_scan_outputs
set_output_delay {*}$outside -min 0 $fabric_scan_outputs

# clock crossings
# The AHB requests, the acknowledges, the core reset flag and irq cross through
# two-flop synchronisers, and the payload beside them is held for the whole
# four-phase handshake. Each crossing path is bounded to one core clock period,
# the shorter of the two, so that the payload settles before the synchronised
# request or acknowledge that qualifies it is used on either side.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
