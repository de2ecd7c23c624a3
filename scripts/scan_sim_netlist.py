"""Gate-level netlist of mbd for scripts/scan_sim and scripts/reset_sim, and the kit's cell models for Icarus."""
import functools
import importlib.util
import os
import re
import subprocess

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODELS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v"]
SRAM_MODELS = ["model/sram/fakeram_256x64.sv", "model/sram/fakeregfile_128x64.sv"]
FLAVORS = ["R", "L", "SL"]

# Flop outputs switch 50 ps after the clock. The clock tree is zero delay in simulation, so without this
# a flop on a deep leaf would take its neighbour's new value at the same edge.
CLOCK_TO_Q = "0.05"


def base_cell(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


@functools.lru_cache(maxsize=1)
def sync_pattern():
    """Synchronizer stages, as the flow's scan replacement knows them."""
    return re.compile(re.search(r"variable sync_pattern \{(.*)\}", open("flow/setup.tcl").read()).group(1))


def is_sync(name):
    return bool(sync_pattern().search(name))


def pin_directions():
    directions = {}
    for name in CELL_FILES:
        text = open(os.path.join(CELL_MODELS, name)).read()
        for module, body in re.findall(r"^module (\w+)_ASAP7_75t_R\b(.*?)^endmodule", text, re.M | re.S):
            pins = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for pin in names.split(","):
                    pins[pin.strip()] = direction
            directions[module] = pins
    for path in SRAM_MODELS:
        text = open(path).read()
        module = re.search(r"^module (\w+)", text, re.M).group(1)
        directions[module] = {pin: direction for direction, pin in
                              re.findall(r"(input|output)\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", text)}
    return directions


def cell_library(path):
    """Writes the kit's models in every flavor that the netlist uses, in a form that Icarus runs fast."""
    out = []
    for name in CELL_FILES:
        text = open(os.path.join(CELL_MODELS, name)).read()
        modules = re.findall(r"^module \w+_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S)
        primitives = re.findall(r"^`ifdef _udp_def.*?^`endif", text, re.M | re.S)
        out.append("`timescale 1ns/10ps\n")
        out.extend(primitive + "\n" for primitive in primitives)
        for module in modules:
            # Icarus runs no timing checks, so the delayed copies of the pins become plain copies
            delayed = re.findall(r"\bdelayed_(\w+)", re.search(r"wire (delayed_[^;]*);", module).group(1)) \
                if "delayed_" in module else []
            module = re.sub(r"^\s*// Timing\b.*?(?=^endmodule)", "", module, flags=re.M | re.S)
            copies = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in delayed)
            module = module.replace("endmodule", copies + "endmodule")
            if "altos_dff" in module:
                module = re.sub(r"buf \((QN?), ", rf"buf #({CLOCK_TO_Q}) (\1, ", module)
            for flavor in FLAVORS:
                out.append(module.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}", 1) + "\n")
    with open(path, "w") as handle:
        handle.write("".join(out))
    return path


class Instance:
    def __init__(self, master, name, pins, span):
        self.master = master
        self.name = name
        self.pins = pins
        self.span = span
        self.changed = False


class Netlist:
    """A flat netlist as OpenROAD writes it: ports, instances with named pins, and assigns."""

    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.directions = pin_directions()
        self.ports = {}
        self.instances = {}
        self.assigns = []
        self.added = []
        self._parse()
        self._connect()

    @staticmethod
    def _net(token):
        token = token.strip()
        return token[1:].strip() if token.startswith("\\") else token

    def _parse(self):
        body = self.text[self.text.index(";") + 1:self.text.rindex("endmodule")]
        offset = self.text.index(";") + 1
        for match in re.finditer(r"[^;]*;", body):
            statement = match.group(0).strip()
            span = (offset + match.start(), offset + match.end())
            head = re.match(r"(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+);", statement, re.S)
            if head:
                if head.group(1) != "wire":
                    width = int(head.group(2)) + 1 if head.group(2) else 0
                    self.ports[self._net(head.group(4))] = (head.group(1), width)
                continue
            assign = re.match(r"assign\s+(.+?)\s*=\s*(.+?)\s*;", statement, re.S)
            if assign:
                self.assigns.append((self._net(assign.group(1)), self._net(assign.group(2))))
                continue
            cell = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;", statement, re.S)
            if not cell:
                raise ValueError(f"{self.path}: cannot read '{statement[:80]}'")
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", cell.group(3)):
                expression = expression.strip()
                if expression.startswith("{"):
                    pins[pin] = [self._net(net) for net in expression.strip("{}").split(",")]
                elif expression:
                    pins[pin] = [self._net(expression)]
            name = self._net(cell.group(2))
            self.instances[name] = Instance(cell.group(1), name, pins, span)

    def port_bits(self, port):
        direction, width = self.ports[port]
        return [f"{port}[{bit}]" for bit in range(width)] if width else [port]

    def direction(self, instance, pin):
        cell = base_cell(instance.master)
        if cell not in self.directions or pin not in self.directions[cell]:
            raise ValueError(f"no model has pin {pin} of {instance.master} ({instance.name})")
        return self.directions[cell][pin]

    def _connect(self):
        self.driver = {}
        self.loads = {}
        for port, (direction, width) in self.ports.items():
            for bit in self.port_bits(port):
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))
        for lhs, rhs in self.assigns:
            self.driver[lhs] = ("assign", rhs)
            self.loads.setdefault(rhs, []).append(("assign", lhs))
        for instance in self.instances.values():
            for pin, nets in instance.pins.items():
                output = self.direction(instance, pin) == "output"
                for bit, net in enumerate(reversed(nets)):
                    if output:
                        self.driver[net] = (instance, pin if len(nets) == 1 else f"{pin}[{bit}]")
                    else:
                        self.loads.setdefault(net, []).append((instance, pin if len(nets) == 1 else f"{pin}[{bit}]"))

    def connect(self, instance, pin, net):
        """Moves a one-bit pin to another net, for bad cases. The pin keeps no other connection."""
        instance.pins[pin] = [net]
        instance.changed = True
        self._connect()

    def add(self, master, name, pins):
        self.instances[name] = Instance(master, name, {pin: [net] for pin, net in pins.items()}, None)
        self.added.append(name)
        self._connect()

    @staticmethod
    def _escape(name):
        if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", name) or re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", name):
            return name
        return "\\" + name + " "

    def _statement(self, instance):
        pins = []
        for pin, nets in instance.pins.items():
            text = ", ".join(self._escape(net) for net in nets)
            pins.append(f".{pin}({{{text}}})" if len(nets) > 1 else f".{pin}({text})")
        return f"{instance.master} {self._escape(instance.name)} (" + ",\n    ".join(pins) + ");"

    def write(self, path):
        """Writes the netlist with the changed instances rewritten and the added ones before endmodule."""
        pieces = []
        position = 0
        changed = sorted((i for i in self.instances.values() if i.changed and i.span), key=lambda i: i.span[0])
        for instance in changed:
            pieces.append(self.text[position:instance.span[0]])
            pieces.append("\n " + self._statement(instance))
            position = instance.span[1]
        end = self.text.rindex("endmodule")
        pieces.append(self.text[position:end])
        pieces.extend(" " + self._statement(self.instances[name]) + "\n" for name in self.added)
        pieces.append(self.text[end:])
        with open(path, "w") as handle:
            handle.write("".join(pieces))
        return path


def apply_patch(netlist, patch):
    """Runs a bad case's patch(netlist) on the netlist."""
    spec = importlib.util.spec_from_file_location("case", patch)
    case = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(case)
    return case.patch(netlist)


def run(command, log, timeout):
    """Runs a tool into its log. A time-out counts as a failure."""
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            handle.write(f"\ntimed out after {timeout} s\n")
            return None
