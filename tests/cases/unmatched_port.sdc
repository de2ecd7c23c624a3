# The flow constraints plus a budget on a misspelt port
source constraints/mbd_flow.sdc
set_input_delay -clock clk_core -max 400 [get_ports {occ_dta[0]}]
