"""Checks the release 1.1 ECO's netlist against the patched RTL's synthesis before the ECO is routed.

The points compared are those that the change reaches in the patched synthesis: every register, clock-gate
enable and macro input whose next value there moves when CONFIG.AUTO_ARM or LAST_FRAME is flipped, and those
registers themselves. Both netlists are simulated on the same random register values, drawn by name, with the
request address taken from the register map and the trigger state from its six states, so that the re-arm
and the new register reads occur often. A point whose value differs on any vector fails the check, as does a
point that the ECO's netlist lacks, and a vector set that never moves the trigger state. The check sees no
register that the change leaves alone; sign-off's equivalence check proves the whole netlist after routing.

With --undo-pins, the gates that eco/locate.py found forming the command again read their released nets,
as in a patch of the command net alone: the check's bad case.

usage: python3 eco/check_change.py ECO.v REFERENCE.v REPORT [--undo-pins POINTS.tcl RELEASED.v]
"""
import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netsim  # noqa: E402

WIDTH = 4096
CHANGE_REGISTERS = ("u_regs/cfg_auto_arm", "u_regs/last_frame")

parser = argparse.ArgumentParser()
parser.add_argument("eco")
parser.add_argument("reference")
parser.add_argument("report")
parser.add_argument("--undo-pins", nargs=2, metavar=("POINTS", "RELEASED"))
args = parser.parse_args()

functions, inputs = netsim.liberty_functions()
eco = netsim.Netlist(args.eco)
reference = netsim.Netlist(args.reference)
mask = (1 << WIDTH) - 1


def draw(seed):
    """Register values by name: the request address from the register map, the trigger state from its
    states, everything else at random."""
    rng = random.Random(seed)
    sources = {}
    addresses = [rng.choice([0, 1, 2, 3, 4, 5, 6, 7, 8, 8, 8, 2, 2, 0x40, 0x80, 0x88])
                 for _ in range(WIDTH)]
    states = [rng.choice(range(6)) for _ in range(WIDTH)]
    for bit in range(10):
        sources[f"u_ahb/request_address[{bit + 2}]"] = sum(((a >> bit) & 1) << k for k, a in enumerate(addresses))
    for bit in range(3):
        sources[f"u_trigger/state[{bit}]"] = sum(((s >> bit) & 1) << k for k, s in enumerate(states))
    return rng, sources


def change_register(name):
    return name.startswith(CHANGE_REGISTERS)


for name in reference.registers:
    if change_register(name) and name not in eco.registers:
        netsim.fail(f"the ECO's netlist has no register {name}")

overrides = {}
if args.undo_pins:
    points_text = open(args.undo_pins[0]).read()
    released = netsim.Netlist(args.undo_pins[1])
    released_cells = {name.lstrip("\\"): pins for master, name, pins in released.cells}
    eco_index = {name.lstrip("\\"): index for index, (master, name, pins) in enumerate(eco.cells)}
    match = re.search(r"set ::eco1::cmd_arm_pins \{(.*)\}\s*$", points_text, re.M)
    if not match:
        netsim.fail(f"{args.undo_pins[0]} lists no cmd_arm_pins")
    pins = re.findall(r"\{\{([^{}]+)\} (\w+)\}", match.group(1))
    if not pins:
        netsim.fail(f"{args.undo_pins[0]} lists no pin to undo")
    for name, pin in pins:
        overrides[(eco_index[name], pin)] = released_cells[name][pin]
    print(f"check_change: {len(pins)} pins read their released nets again (--undo-pins)")

# Points that the change reaches in the patched synthesis: their values move when the change's registers flip
rng, sources = draw(11)
reference_sim = netsim.Simulation(reference, functions, inputs, WIDTH, rng, sources)
flipped = {name: (~value & mask if change_register(name) else value) for name, value in sources.items()}
for name in reference.registers:
    if change_register(name) and name not in flipped:
        flipped[name] = ~sources.setdefault(name, rng.getrandbits(WIDTH)) & mask
reference_points = reference.points(functions)
base = {name: reference_sim.value(net) for name, net in reference_points.items()}
flipped_sim = netsim.Simulation(reference, functions, inputs, WIDTH, random.Random(12), dict(flipped))
reached = sorted(name for name, net in reference_points.items()
                 if flipped_sim.value(net) != base[name] or change_register(name))
if not any(name.startswith("u_trigger/state") for name in reached):
    netsim.fail("no vector moves the trigger state with the change's registers: the vectors miss the re-arm")

eco_sim = netsim.Simulation(eco, functions, inputs, WIDTH, random.Random(13), sources, pin_overrides=overrides)
eco_points = eco.points(functions)
missing = [name for name in reached if name not in eco_points]
differ = []
for name in reached:
    if name in eco_points:
        difference = eco_sim.value(eco_points[name]) ^ base[name]
        if difference:
            differ.append((name, bin(difference).count("1")))

with open(args.report, "w") as handle:
    handle.write(f"# Written by eco/check_change.py: {args.eco} against {args.reference}"
                 f"{' with --undo-pins' if args.undo_pins else ''}, {WIDTH} vectors\n")
    handle.write(f"points that the change reaches: {len(reached)}\n")
    handle.write(f"points that the ECO's netlist lacks: {len(missing)}\n")
    for name in missing:
        handle.write(f"  {name}\n")
    handle.write(f"points that differ: {len(differ)}\n")
    for name, count in differ:
        handle.write(f"  {name}: {count} vectors\n")
    handle.write("points compared:\n")
    for name in reached:
        handle.write(f"  {name}\n")
verdict = "FAIL" if missing or differ else "PASS"
print(f"check_change: {verdict}, {len(reached)} points that the change reaches, {len(missing)} missing, "
      f"{len(differ)} differ ({args.report})")
sys.exit(1 if verdict == "FAIL" else 0)
