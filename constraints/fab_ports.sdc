# clk_fab interfaces
set outside [at_mean_arrival clk_fab]

# North: AHB-Lite, with HRESETn as a synchronous reset on clk_fab, and the interrupt
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_input_delay {*}$outside -max 1000 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 1000 $ahb_outputs
set_output_delay {*}$outside -min $output_hold $ahb_outputs
