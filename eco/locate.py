"""Finds where the released netlist forms the CTRL.ARM command, for the release 1.1 ECO.

Synthesis leaves the command without a name, so it is found by simulation: every gate is evaluated on random
register values, with the request address drawn from the register map so that the command is often true,
and the net whose signature equals the inverted command is taken. Buffered copies of it are left out, so the
result is the one net at the root.

Synthesis may also form the command a second time from the root gate's inputs, inside a larger gate: the
mended RTL's netlist reads them both in an OR3 of the trigger's next state, beside the root net. The ECO's
re-arm has to reach those gates too. A gate is taken if it reads every input of the root gate (or a buffered
copy of it) and its output depends on them only through the root gate's function, so that tying those pins
together to the patched command net gives the gate the patched command. A gate that reads some of them and
not all, such as the disarm command's, is left alone; the ECO's check after placement compares every
register with the patched RTL's synthesis and finds any use of the command that this misses.
"""
import argparse
import itertools
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netsim  # noqa: E402

WIDTH = 4096
MASK = (1 << WIDTH) - 1

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--root-only", action="store_true",
                    help="leave out the gates that form the command again (the check's bad case)")
args = parser.parse_args()

functions, inputs = netsim.liberty_functions()
netlist = netsim.Netlist(args.netlist)
cells = netlist.cells

# Register values by name, with the request address and the trigger state drawn as the command needs
rng = random.Random(1)
sources = {}


def word(bits):
    return sum(1 << index for index, bit in enumerate(bits) if bit)


def set_register(name, value):
    if name not in netlist.registers:
        netsim.fail(f"register {name} is not in the netlist")
    sources[name] = value
    return value


addresses = [rng.choice([1, 1, 1, 1, 1, 1, 0, 2, 3, 4, 5, 6, 7, 8, 0x40, 0x80, 0x88, 0x201, 0x101])
             for _ in range(WIDTH)]
states = [rng.choice(range(6)) for _ in range(WIDTH)]
address = [set_register(f"u_ahb/request_address[{bit + 2}]", word((a >> bit) & 1 for a in addresses))
           for bit in range(10)]
state = [set_register(f"u_trigger/state[{bit}]", word((s >> bit) & 1 for s in states)) for bit in range(3)]
simulation = netsim.Simulation(netlist, functions, inputs, WIDTH, rng, sources)
for net in list(simulation.drivers):
    simulation.value(net)
values = simulation.values
drivers = simulation.drivers


def q(name):
    return sources[name] & MASK


# The command as the released RTL writes it
test_mode, rst_core_n, ahb_hresetn = (values[port] for port in ("test_mode", "rst_core_n", "ahb_hresetn"))
core_reset = (test_mode & ~rst_core_n | ~test_mode & ~q("u_core_reset_sync/data_out")) & MASK
fab_reset_seen = (test_mode & ~ahb_hresetn | ~test_mode & ~q("u_fab_reset_sync/data_out")) & MASK
perform = (q("u_ahb/u_request_sync/data_out") ^ q("u_ahb/request_seen")) & ~core_reset & ~fab_reset_seen & MASK
ctrl = MASK
for bit in range(10):
    ctrl &= address[bit] if (1 >> bit) & 1 else ~address[bit]
cmd_arm = perform & q("u_ahb/request_write") & ctrl & q("u_ahb/request_data[0]") & MASK
if cmd_arm == 0 or cmd_arm == MASK:
    netsim.fail("the command's signature is constant, the simulation does not tell nets apart")


def is_buffer(index):
    return cells[index][0].startswith(netsim.BUFFER_MASTERS)


matches = [net for net in drivers if values[net] == (~cmd_arm & MASK)]
roots = [net for net in matches
         if not (is_buffer(drivers[net][0]) and cells[drivers[net][0]][2].get("A") in matches)]
positive = [net for net in drivers if values[net] == cmd_arm]
print(f"locate: inverted command on {len(matches)} nets, root {roots}; true command on {len(positive)} nets")
if len(roots) != 1:
    netsim.fail(f"expected one root net of the inverted command, found {len(roots)}")
root = roots[0]

# The root gate's inputs, each with its buffered copies
root_index, root_pin = drivers[root]
root_master, root_name, root_pins = cells[root_index]
parts = [root_pins[pin] for pin in inputs[root_master] if pin in root_pins]
loads = {}
for index, (master, name, pins) in enumerate(cells):
    for pin, net in pins.items():
        if pin in inputs.get(master, []):
            loads.setdefault(net, []).append((index, pin))
copies = {}
for part in parts:
    family, frontier = {part}, [part]
    while frontier:
        net = frontier.pop()
        for index, pin in loads.get(net, []):
            if is_buffer(index):
                for out_pin, out_net in cells[index][2].items():
                    if out_pin in functions[cells[index][0]] and out_net not in family:
                        family.add(out_net)
                        frontier.append(out_net)
    for net in family:
        copies[net] = part


def evaluate(master, pin, env):
    text = functions[master][pin].replace("!", "~").replace("*", "&").replace("+", "|")
    return eval(text, {}, env) & 1


root_function = functions[root_master][root_pin]
part_pins = [pin for pin in inputs[root_master] if pin in root_pins]


def root_value(part_values):
    return evaluate(root_master, root_pin, dict(zip(part_pins, part_values)))


# Gates that read every part and depend on them only through the root's function, with all part pins tied
# to one net giving the same output as parts of that root value
taken = []
for index, (master, name, pins) in enumerate(cells):
    if index == root_index or master.startswith(netsim.CUT_MASTERS) or master not in functions:
        continue
    reading = {pin: copies[net] for pin, net in pins.items() if pin in inputs[master] and net in copies}
    if set(reading.values()) != set(parts):
        continue
    others = [pin for pin in inputs[master] if pin in pins and pin not in reading]
    factors = True
    for output in (pin for pin in pins if pin in functions[master]):
        for other_values in itertools.product((0, 1), repeat=len(others)):
            env = dict(zip(others, other_values))
            for part_values in itertools.product((0, 1), repeat=len(parts)):
                env.update({pin: part_values[parts.index(part)] for pin, part in reading.items()})
                full = evaluate(master, output, env)
                tied = dict(env)
                tied.update({pin: root_value(part_values) for pin in reading})
                if evaluate(master, output, tied) != full:
                    factors = False
    if not factors:
        print(f"locate: {name} ({master}) reads every input of the root gate, but not through its function; "
              "left alone")
        continue
    taken += [(name, pin) for pin in sorted(reading)]
    print(f"locate: {name} ({master}) forms the command again from pins {', '.join(sorted(reading))}")
if args.root_only:
    print(f"locate: --root-only: {len(taken)} pins left out")
    taken = []

with open(args.out, "w") as handle:
    handle.write(f"# Written by eco/locate.py from {os.path.basename(args.netlist)}"
                 f"{' with --root-only' if args.root_only else ''}\n")
    handle.write(f"set ::eco1::cmd_arm_n {{{root}}}\n")
    handle.write("# Input pins of gates that form the command again from the root gate's inputs: tied to the "
                 "patched command\n")
    handle.write("set ::eco1::cmd_arm_pins {" + " ".join(f"{{{{{name}}} {pin}}}" for name, pin in taken) + "}\n")
