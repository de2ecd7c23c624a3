# expect: mixes clocks
# Bad netlist for scripts/scan_sim: one descriptor flop in a clk_core chain is clocked from the clk_fab tree
FLOP = "u_dsc/count_hash[7]$_DFF_P_"
FAB_FLOP = "u_ahb/irq$"


def patch(netlist):
    fab_flop = next(instance for name, instance in netlist.instances.items() if name.startswith(FAB_FLOP))
    clock = fab_flop.pins["CLK"][0]
    netlist.connect(netlist.instances[FLOP], "CLK", clock)
    return f"CLK of {FLOP} moved to {clock}"
