"""Finds the released netlist's CTRL.ARM command net by its function, for the release 1.1 ECO.

Synthesis leaves the command without a name, so the net is found by simulation: every gate is evaluated
on random register values, with the request address drawn from the register map so that the command is
often true, and the net whose signature equals the inverted command is taken. Buffered copies of it are
left out, so the result is the one net at the root. Sign-off's equivalence check then proves the patch.
"""
import argparse
import glob
import gzip
import os
import random
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
WIDTH = 4096
MASK = (1 << WIDTH) - 1

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def liberty_functions():
    functions, inputs = {}, {}
    for path in glob.glob(f"{FLOW_HOME}/platforms/asap7/lib/NLDM/*_SS_*.lib*"):
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end(): end if end > 0 else len(text)]
            outputs, pins = {}, []
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin.group(2))
                function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
                if direction and direction.group(1) == "output" and function:
                    outputs[pin.group(1)] = function.group(1)
                if direction and direction.group(1) == "input":
                    pins.append(pin.group(1))
            functions[cell.group(1)] = outputs
            inputs[cell.group(1)] = pins
    return functions, inputs


functions, inputs = liberty_functions()
instances = []
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", open(args.netlist).read(), re.M | re.S):
    master, name, connections = match.groups()
    if master in ("module", "wire", "input", "output", "assign"):
        continue
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections)}
    instances.append((master, name, pins))
if not instances:
    sys.exit(f"locate: no instances read from {args.netlist}")

# Registers by name, as QN nets
rng = random.Random(1)
values = {"1'b0": 0, "1'b1": MASK}
registers = {}
for master, name, pins in instances:
    if master.startswith(("DFF", "SDF")):
        registers[re.sub(r"\$.*$", "", name.lstrip("\\"))] = pins["QN"]


def word(bits):
    return sum(1 << index for index, bit in enumerate(bits) if bit)


def set_register(name, value):
    if name not in registers:
        sys.exit(f"locate: register {name} is not in the netlist")
    values[registers[name]] = ~value & MASK
    return value


addresses = [rng.choice([1, 1, 1, 1, 1, 1, 0, 2, 3, 4, 5, 6, 7, 8, 0x40, 0x80, 0x88, 0x201, 0x101])
             for _ in range(WIDTH)]
states = [rng.choice(range(6)) for _ in range(WIDTH)]
address = [set_register(f"u_ahb/request_address[{bit + 2}]", word((a >> bit) & 1 for a in addresses))
           for bit in range(10)]
state = [set_register(f"u_trigger/state[{bit}]", word((s >> bit) & 1 for s in states)) for bit in range(3)]
for name in registers:
    if registers[name] not in values:
        set_register(name, rng.getrandbits(WIDTH))


def q(name):
    return ~values[registers[name]] & MASK


drivers = {}
for index, (master, name, pins) in enumerate(instances):
    for pin, net in pins.items():
        if pin in functions.get(master, {}) and not master.startswith(("DFF", "SDF", "ICG")):
            drivers[net] = (index, pin)
compiled = {}


def evaluate(net):
    stack = [net]
    while stack:
        top = stack[-1]
        if top in values:
            stack.pop()
            continue
        if top not in drivers:
            values[top] = rng.getrandbits(WIDTH)
            stack.pop()
            continue
        index, pin = drivers[top]
        master, name, pins = instances[index]
        missing = [pins[p] for p in inputs[master] if p in pins and pins[p] not in values]
        if missing:
            stack.extend(missing)
            continue
        key = (master, pin)
        if key not in compiled:
            text = functions[master][pin].replace("!", "~").replace("*", "&").replace("+", "|")
            compiled[key] = compile(text, key[0], "eval")
        env = {p: values[pins[p]] for p in inputs[master] if p in pins}
        values[top] = eval(compiled[key], {}, env) & MASK
        stack.pop()
    return values[net]


for net in drivers:
    evaluate(net)

# The command as the released RTL writes it
test_mode, rst_core_n, ahb_hresetn = (evaluate(port) for port in ("test_mode", "rst_core_n", "ahb_hresetn"))
core_reset = (test_mode & ~rst_core_n | ~test_mode & ~q("u_core_reset_sync/data_out")) & MASK
fab_reset_seen = (test_mode & ~ahb_hresetn | ~test_mode & ~q("u_fab_reset_sync/data_out")) & MASK
perform = (q("u_ahb/u_request_sync/data_out") ^ q("u_ahb/request_seen")) & ~core_reset & ~fab_reset_seen & MASK
ctrl = MASK
for bit in range(10):
    ctrl &= address[bit] if (1 >> bit) & 1 else ~address[bit]
cmd_arm = perform & q("u_ahb/request_write") & ctrl & q("u_ahb/request_data[0]") & MASK
if cmd_arm == 0 or cmd_arm == MASK:
    sys.exit("locate: the command's signature is constant, the simulation does not tell nets apart")

matches = [net for net in drivers if values[net] == (~cmd_arm & MASK)]
roots = [net for net in matches
         if not (instances[drivers[net][0]][0].startswith(("BUF", "HB"))
                 and instances[drivers[net][0]][2].get("A") in matches)]
positive = [net for net in drivers if values[net] == cmd_arm]
print(f"locate: inverted command on {len(matches)} nets, root {roots}; true command on {len(positive)} nets")
if len(roots) != 1:
    sys.exit(f"locate: expected one root net of the inverted command, found {len(roots)}")
with open(args.out, "w") as handle:
    handle.write(f"# Written by eco/locate.py from {os.path.basename(args.netlist)}\n")
    handle.write(f"set ::eco1::cmd_arm_n {{{roots[0]}}}\n")
