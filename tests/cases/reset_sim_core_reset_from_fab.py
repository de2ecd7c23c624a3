# expect: ^core .*MISS: exp_valid is x
# Bad netlist for scripts/reset_sim: the core reset is taken from the clk_core synchronizer of ahb_hresetn
# instead of the one of rst_core_n. With both resets low together the core is still reset, so only the case of
# the core reset alone can find it. Both stages are the same cell, so the moved loads keep their polarity.
CORE_STAGE = "u_core_reset_sync/data_out$"
FAB_STAGE = "u_fab_reset_sync/data_out$"


def stage(netlist, prefix):
    found = [instance for name, instance in netlist.instances.items() if name.startswith(prefix)]
    if len(found) != 1:
        raise ValueError(f"{len(found)} instances named {prefix}*")
    return found[0]


def patch(netlist):
    core, fab = stage(netlist, CORE_STAGE), stage(netlist, FAB_STAGE)
    if core.master != fab.master or "QN" not in core.pins or "QN" not in fab.pins:
        raise ValueError(f"{core.name} ({core.master}) and {fab.name} ({fab.master}) differ")
    moved = []
    for load, pin in list(netlist.loads.get(core.pins["QN"][0], [])):
        if load in ("port", "assign"):
            raise ValueError(f"the core reset stage drives a {load}")
        netlist.connect(load, pin, fab.pins["QN"][0])
        moved.append(f"{load.name}/{pin}")
    return f"the core reset comes from {fab.name}, {len(moved)} pins moved: {', '.join(moved)}"
