# expect: MISS: u_ahb/acknowledge_toggle is x at the end of the run
# Bad netlist for scripts/reset_sim: the core never returns the acknowledge toggle to 0. Every pin in the logic
# before its D that takes the core reset history, through buffers or inverters, is tied to the level of a
# history bit at 0, so the clear never comes. Outputs stay known with the bus idle, so only the toggle shows it.
FLOP = "u_ahb/acknowledge_toggle$"
HISTORY = "u_ahb/core_reset_history["
LENGTH = 5


def history_levels(netlist):
    """Nets that carry a history bit, with their level while the bit is 0. The flops' QN is then 1."""
    flops = [instance for name, instance in netlist.instances.items() if name.startswith(HISTORY)]
    if len(flops) != LENGTH or any("QN" not in flop.pins for flop in flops):
        raise ValueError(f"{len(flops)} history flops named {HISTORY}*, expected {LENGTH} with QN")
    levels = {flop.pins["QN"][0]: "1'b1" for flop in flops}
    pending = list(levels)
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
    found = [instance for name, instance in netlist.instances.items() if name.startswith(FLOP)]
    if len(found) != 1:
        raise ValueError(f"{len(found)} instances named {FLOP}*")
    flop = found[0]
    levels = history_levels(netlist)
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
    if not tied:
        raise ValueError(f"no pin before {flop.name}/D takes the core reset history")
    return f"{flop.name} is never cleared, {len(tied)} pins tied: {', '.join(tied)}"
