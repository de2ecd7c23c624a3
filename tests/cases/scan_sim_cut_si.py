# expect: does not close
# Bad netlist for scripts/scan_sim: one descriptor flop's SI is cut from its chain and left floating
FLOP = "u_dsc/count_hash[7]$_DFF_P_"


def patch(netlist):
    flop = netlist.instances[FLOP]
    netlist.connect(flop, "SI", "scan_cut_si_net")
    return f"SI of {FLOP} cut"
