"""Bit-parallel random simulation of a flat ASAP7 gate netlist, for the release 1.1 ECO scripts.

Each net holds an integer whose bits are independent vectors. Registers are cut: their QN nets are inputs of
the simulation and their D pins (and the enables of clock gates and the inputs of macros) are the points that
the ECO scripts compare. Cell functions come from the platform's Liberty files at SS.
"""
import glob
import gzip
import os
import random
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
REGISTER_MASTERS = ("DFF", "SDF")
CUT_MASTERS = ("DFF", "SDF", "ICG", "DLL", "DHL")
BUFFER_MASTERS = ("BUF", "HB")
# The SRAM macros' read data and clock pins
MACRO_OUTPUTS = ("rd_out", "rdata_out")
MACRO_CLOCKS = ("clk", "rclk", "wclk")


def fail(message):
    sys.exit(f"{os.path.basename(sys.argv[0])}: {message}")


def liberty_functions():
    """Output functions and input pins of every cell of the platform's SS Liberty files."""
    functions, inputs = {}, {}
    paths = glob.glob(f"{FLOW_HOME}/platforms/asap7/lib/NLDM/*_SS_*.lib*")
    if not paths:
        fail(f"no Liberty files under {FLOW_HOME}/platforms/asap7/lib/NLDM")
    for path in paths:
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


def register_name(instance):
    """A register's name as the RTL gives it: escapes and Yosys's cell-type suffix removed."""
    return re.sub(r"\$.*$", "", instance.lstrip("\\")).strip()


class Netlist:
    """Cells of a flat netlist: (master, name, {pin: net}), with a macro's bus pins split into bits."""

    def __init__(self, path):
        self.path = path
        self.cells = []
        text = open(path).read()
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
            master, name, connections = match.groups()
            if master in ("module", "wire", "input", "output", "assign", "inout"):
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+(?:\[\d+\])?)\s*\(((?:[^()])*)\)", connections):
                net = net.strip()
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{} ").split(" , ")]
                    bits = [bit for part in bits for bit in part.split(",")] if len(bits) == 1 else bits
                    bits = [bit.strip() for bit in bits if bit.strip()]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif net:
                    pins[pin] = net
            self.cells.append((master, name.strip(), pins))
        self.ports = []
        for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]*);", text, re.M):
            for port in names.split(","):
                port = port.strip()
                if direction != "input" or not port:
                    continue
                if width:
                    high, low = (int(bound) for bound in width.strip("[]").split(":"))
                    self.ports += [f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    self.ports.append(port)
        if not self.cells:
            fail(f"no cells read from {path}")
        self.registers = {}
        for index, (master, name, pins) in enumerate(self.cells):
            if master.startswith(REGISTER_MASTERS):
                if "QN" not in pins or "D" not in pins:
                    fail(f"register {name} ({master}) in {path} has no D or QN connection")
                self.registers[register_name(name)] = index

    def points(self, functions):
        """Compared points: each register's D, each clock gate's enable, each macro input, by name."""
        points = {}
        for index, (master, name, pins) in enumerate(self.cells):
            if master.startswith(REGISTER_MASTERS):
                points[register_name(name)] = pins["D"]
            elif master.startswith("ICG"):
                points[f"{register_name(name)}/ENA"] = pins["ENA"]
            elif master not in functions:
                for pin, net in pins.items():
                    if pin.split("[")[0] not in MACRO_OUTPUTS + MACRO_CLOCKS:
                        points[f"{register_name(name)}/{pin}"] = net
        return points


class Simulation:
    """Values of a netlist's nets on `width` vectors. Registers (by name), input ports and macro outputs (by
    instance and pin) take their values from `sources`, which draws random ones from rng for names it lacks,
    so that two netlists simulated with one `sources` see the same values. Any other net that no cell drives
    is an error. Pin overrides rewire a cell input to another net; keys maps a register's name to the name
    whose value it takes."""

    def __init__(self, netlist, functions, inputs, width, rng, sources, pin_overrides=None, keys=None):
        self.netlist = netlist
        self.functions = functions
        self.inputs = inputs
        self.mask = (1 << width) - 1
        self.rng = rng
        self.width = width
        self.values = {"1'b0": 0, "1'b1": self.mask}
        self.pin_overrides = pin_overrides or {}
        self.sources = sources

        def source(name):
            if name not in sources:
                sources[name] = rng.getrandbits(width)
            return sources[name] & self.mask

        keys = keys or {}
        for name, index in netlist.registers.items():
            self.values[netlist.cells[index][2]["QN"]] = ~source(keys.get(name, name)) & self.mask
        for port in netlist.ports:
            self.values[port] = source(port)
        for index, (master, name, pins) in enumerate(netlist.cells):
            if master.startswith(CUT_MASTERS[2:]):
                for pin, net in pins.items():
                    if pin in ("Q", "GCLK"):
                        self.values[net] = source(f"{register_name(name)}/{pin}")
            elif master not in functions:
                for pin, net in pins.items():
                    if pin.split("[")[0] in MACRO_OUTPUTS:
                        self.values[net] = source(f"{register_name(name)}/{pin}")
        self.drivers = {}
        for index, (master, name, pins) in enumerate(netlist.cells):
            if master.startswith(CUT_MASTERS) or master not in functions:
                continue
            for pin, net in pins.items():
                if pin in functions[master]:
                    self.drivers[net] = (index, pin)
        self.compiled = {}

    def pin_net(self, index, pin):
        return self.pin_overrides.get((index, pin), self.netlist.cells[index][2][pin])

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if top not in self.drivers:
                fail(f"net {top} of {self.netlist.path} has no driver that the simulation knows")
            index, pin = self.drivers[top]
            master, name, pins = self.netlist.cells[index]
            used = [p for p in self.inputs[master] if p in pins]
            missing = [self.pin_net(index, p) for p in used if self.pin_net(index, p) not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in self.compiled:
                text = self.functions[master][pin].replace("!", "~").replace("*", "&").replace("+", "|")
                self.compiled[key] = compile(text, f"{master}/{pin}", "eval")
            env = {p: self.values[self.pin_net(index, p)] for p in used}
            self.values[top] = eval(self.compiled[key], {}, env) & self.mask
            stack.pop()
        return self.values[net]


def pair(netlist, reference, functions, inputs, width=1024, rounds=8):
    """Pairs the reference's registers with the netlist's by next-state function on random vectors, every
    register's value drawn by name. A reference register whose function only a netlist register of another
    name has is renamed to it, if no other reference register has or takes that name; one whose name the
    netlist lacks takes the value of the one netlist register with its function (a register that synthesis
    kept apart and the netlist merged). Pairs are sought again after each round, as a register's function
    matches only once the registers it reads are paired. Returns the renames, the merges, and the compared
    points: {name: (netlist signature, reference signature)} under the reference's new names, with the
    netlist's points that the reference lacks and the reference's that the netlist lacks."""
    full = (1 << width) - 1
    netlist_points = netlist.points(functions)
    reference_points = reference.points(functions)
    rename, merge = {}, {}
    for _ in range(rounds):
        rng = random.Random(7)
        sources = {}
        netlist_sim = Simulation(netlist, functions, inputs, width, rng, sources)
        keys = {name: merge.get(rename.get(name, name), rename.get(name, name)) for name in reference.registers}
        reference_sim = Simulation(reference, functions, inputs, width, rng, sources, keys=keys)
        old = {name: netlist_sim.value(net) for name, net in netlist_points.items()}
        new = {}
        for name, net in reference_points.items():
            register = name if name in reference.registers else None
            new[rename.get(register, name) if register else name] = reference_sim.value(net)
        by_signature = {}
        for name in netlist.registers:
            by_signature.setdefault(old[name], []).append(name)
        proposal, merges = dict(rename), dict(merge)
        for name in reference.registers:
            current = rename.get(name, name)
            value = new[current]
            if old.get(current) == value:
                continue
            candidates = by_signature.get(value, [])
            if len(candidates) == 1 and value not in (0, full):
                proposal[name] = candidates[0]
        targets = {}
        for name, target in proposal.items():
            targets.setdefault(target, []).append(name)
        kept = {name for name in reference.registers if name not in proposal}
        for name, target in list(proposal.items()):
            if target != name and (len(targets[target]) > 1 or target in kept):
                del proposal[name]
                if name not in netlist.registers and name not in rename:
                    merges[name] = target
        proposal = {name: target for name, target in proposal.items() if target != name}
        if proposal == rename and merges == merge:
            compared = {name: (old.get(merge.get(name, name)), new.get(name)) for name in set(old) | set(new)}
            return rename, merge, compared
        rename, merge = proposal, merges
    fail(f"the pairing of {reference.path} with {netlist.path} did not settle in {rounds} rounds")
