# expect: MISS: bit 0 of the pattern
# Bad netlist for scripts/scan_sim: one table group's clock gate loses its test enable, so its flops do not
# shift, although every chain still traces from scan_in to scan_out
GATE = "u_topk/g_group[2].u_clock_gate/u_icg"


def patch(netlist):
    netlist.connect(netlist.instances[GATE], "SE", "1'b0")
    return f"SE of {GATE} tied to 0"
