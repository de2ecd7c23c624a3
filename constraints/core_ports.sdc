# clk_core interfaces
set outside [at_mean_arrival clk_core]

# West: occupancy rows from the traffic manager
set occ_inputs [get_ports {occ_valid occ_row[*] occ_data[*]}]
set_input_delay {*}$outside -max 400 $occ_inputs
set_input_delay {*}$outside -min 0 $occ_inputs

# South: descriptors
set dsc_inputs [get_ports {dsc_valid dsc_hash[*] dsc_queue[*] dsc_len[*]}]
set_input_delay {*}$outside -max 550 $dsc_inputs
set_input_delay {*}$outside -min 0 $dsc_inputs

# East: export stream
set exp_inputs [get_ports exp_ready]
set exp_outputs [get_ports {exp_valid exp_last exp_data[*]}]
set_input_delay {*}$outside -max 450 $exp_inputs
set_input_delay {*}$outside -min 0 $exp_inputs
set_output_delay {*}$outside -max 450 $exp_outputs
set_output_delay {*}$outside -min $output_hold $exp_outputs
