# expect: MISS: ahb_hreadyout is x
# Bad netlist for scripts/reset_sim: the ahb_hreadyout flop loses its reset. Every pin in the logic before its
# D that takes ahb_hresetn, through buffers or inverters, is tied to the released level.
PIN = "ahb_hresetn"
FLOP = "u_ahb/ahb_hreadyout$"


def reset_levels(netlist):
    """Nets that carry the reset pin, with their level while it is released."""
    levels = {PIN: "1'b1"}
    pending = [PIN]
    while pending:
        net = pending.pop()
        for load, pin in netlist.loads.get(net, []):
            if load in ("port", "assign") or pin != "A":
                continue
            cell = load.master
            if cell.startswith(("BUF", "HB", "INV")):
                output = load.pins["Y"][0]
                inverted = cell.startswith("INV")
                levels[output] = {"1'b1": "1'b0", "1'b0": "1'b1"}[levels[net]] if inverted else levels[net]
                pending.append(output)
    return levels


def patch(netlist):
    flop = next(instance for name, instance in netlist.instances.items() if name.startswith(FLOP))
    levels = reset_levels(netlist)
    tied = []
    pending = [flop.pins["D"][0]]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver, output = netlist.driver.get(net, (None, None))
        if driver in (None, "port", "assign") or driver.master.startswith(("SDF", "DFF", "fake")):
            continue
        for pin, nets in list(driver.pins.items()):
            if pin == output:
                continue
            if nets[0] in levels:
                tied.append(f"{driver.name}/{pin}")
                netlist.connect(driver, pin, levels[nets[0]])
            else:
                pending.append(nets[0])
    return f"{flop.name} loses its reset, {len(tied)} pins tied: {', '.join(tied)}"
