# clk_core interfaces as the flow times them. The neighbours launch from their own tree, 350 ps at SS, while
# sign-off counts our inputs from the mean arrival at our own registers, which release 1.0's layout (run 011)
# had at 319.3 ps. So the flow adds the 31 ps between them to every input budget. It is a constant because the
# tree stage sees the mean on placement parasitics, about 16 ps later than routed. Outputs keep their budgets,
# since the neighbours capture after our mean.
set outside [at_mean_arrival clk_core]
set input_late 31

# West: occupancy rows from the traffic manager
set occ_inputs [get_ports {occ_valid occ_row[*] occ_data[*]}]
set_input_delay {*}$outside -max [expr {400 + $input_late}] $occ_inputs
set_input_delay {*}$outside -min 0 $occ_inputs

# South: descriptors
set dsc_inputs [get_ports {dsc_valid dsc_hash[*] dsc_queue[*] dsc_len[*]}]
set_input_delay {*}$outside -max [expr {550 + $input_late}] $dsc_inputs
set_input_delay {*}$outside -min 0 $dsc_inputs

# East: export stream
set exp_inputs [get_ports exp_ready]
set exp_outputs [get_ports {exp_valid exp_last exp_data[*]}]
set_input_delay {*}$outside -max [expr {450 + $input_late}] $exp_inputs
set_input_delay {*}$outside -min 0 $exp_inputs
set_output_delay {*}$outside -max 450 $exp_outputs
set_output_delay {*}$outside -min $output_hold $exp_outputs
