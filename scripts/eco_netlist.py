"""Gate-level netlists for an ECO: OpenROAD's Verilog, Liberty functions, and random simulation.

A net's signature is its value over a set of random vectors. Every register, macro output and
primary input is a free source named the same way in any netlist of the design (a register by its
instance name, a macro output by instance and pin), so that two netlists of one design can be
compared net by net, and a net of one found in the other by its function.
"""

import gzip
import random
import re

# Liberty

def _liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def _python_function(text):
    text = text.strip().strip('"')
    if text in ("0", "1"):
        return text
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\)\s*\(", ") & (", expression)
    expression = re.sub(r"(\w)\s+(?=[~(\w])", r"\1 & ", expression)
    return expression.strip()


class Library:
    """Pin directions and functions of every cell in the given Liberty files."""

    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            self._read(_liberty_text(path))

    def _read(self, text):
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = self._block(text, match.end() - 1)
            cell = {"pins": {}, "state": None, "next": None, "latch": False, "bus": {}}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = self._block(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                cell["pins"][pin.group(1)] = (direction.group(1) if direction else "input",
                                              _python_function(function.group(1)) if function else None)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                bus_body = self._block(body, bus.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_body)
                cell["bus"][bus.group(1)] = direction.group(1) if direction else "input"
            flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body)
            if flop:
                flop_body = self._block(body, flop.end() - 1)
                cell["state"] = (flop.group(1), flop.group(2))
                cell["next"] = _python_function(re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop_body).group(1))
            if re.search(r"\blatch\s*\(", body):
                cell["latch"] = True
            self.cells[name] = cell

    @staticmethod
    def _block(text, start):
        depth = 0
        for index in range(start, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    return text[start + 1:index]
        raise ValueError("unbalanced Liberty group")

    def direction(self, cell, pin):
        base = re.sub(r"\[\d+\]$", "", pin)
        entry = self.cells[cell]
        if pin in entry["pins"]:
            return entry["pins"][pin][0]
        if base in entry["bus"]:
            return entry["bus"][base]
        if base in entry["pins"]:
            return entry["pins"][base][0]
        raise KeyError(f"{cell}/{pin}")


# Verilog as OpenROAD writes it

def _unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def _split_items(text):
    items, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            items.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        items.append(current)
    return items


class Netlist:
    """One flat module: ports, and instances with their pins' nets (bus pins bit by bit)."""

    def __init__(self, path, library):
        text = open(path).read()
        self.library = library
        self.ports = {}
        self.instances = {}
        header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S)
        self.name = header.group(1)
        body = text[header.end():text.rindex("endmodule")]
        self.widths = {}
        self.db_names = {}
        for kind, width, names in re.findall(r"^\s*(input|output|inout|wire)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = _unescape(name)
                if width:
                    high, low = (int(value) for value in width[1:-1].split(":"))
                    self.widths[name] = (high, low)
                if kind in ("input", "output", "inout"):
                    self.ports[name] = kind
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
            cell, name, connections = match.groups()
            if cell in ("input", "output", "inout", "wire", "assign", "module"):
                continue
            pins = {}
            for item in _split_items(connections):
                pin_match = re.match(r"\s*\.(\w+)\s*\((.*)\)\s*$", item, re.S)
                if not pin_match:
                    continue
                pin, value = pin_match.group(1), pin_match.group(2).strip()
                if not value:
                    continue
                bits = self._bits(value)
                if len(bits) == 1 and not value.startswith("{") and pin not in self._bus_pins(cell):
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
            self.instances[_unescape(name)] = (cell, pins)

    def _bus_pins(self, cell):
        entry = self.library.cells.get(cell)
        return entry["bus"] if entry else {}

    def _bits(self, value):
        value = value.strip()
        if value.startswith("{"):
            bits = []
            for item in _split_items(value[1:-1]):
                bits.extend(self._bits(item))
            return bits
        constant = re.match(r"\d+'b([01]+)$", value)
        if constant:
            return [f"const:{bit}" for bit in constant.group(1)]
        name = _unescape(value)
        if value.startswith("\\"):
            self.db_names[name] = db_name(name)
        slice_match = re.match(r"(.*)\[(\d+):(\d+)\]$", name)
        if slice_match and not value.startswith("\\"):
            base, high, low = slice_match.group(1), int(slice_match.group(2)), int(slice_match.group(3))
            step = -1 if high >= low else 1
            return [f"{base}[{index}]" for index in range(high, low + step, step)]
        if name in self.widths and not value.startswith("\\"):
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def port_bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            return [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
        return [name]


def db_name(name):
    """The database's name of an escaped Verilog name: brackets carry a backslash."""
    return name.replace("[", "\\[").replace("]", "\\]")


# Simulation

class Simulator:
    """Signatures of every net of a netlist for one assignment of its free sources."""

    def __init__(self, netlist, width):
        self.netlist = netlist
        self.library = netlist.library
        self.width = width
        self.mask = (1 << width) - 1
        self.driver = {}
        self.sources = {}
        for port, kind in netlist.ports.items():
            if kind == "input":
                for bit in netlist.port_bits(port):
                    self.sources[bit] = f"port:{bit}"
        for name, (cell, pins) in netlist.instances.items():
            entry = self.library.cells.get(cell)
            if entry is None:
                if pins:
                    raise KeyError(f"no Liberty cell {cell} for {name}")
                continue
            for pin, net in pins.items():
                if net.startswith("const:"):
                    continue
                direction = self.library.direction(cell, pin)
                if direction != "output":
                    continue
                function = entry["pins"].get(pin, (None, None))[1]
                if entry["state"] is not None:
                    self.driver[net] = ("flop", name, pin)
                elif entry["latch"] or function is None:
                    self.sources[net] = f"pin:{name}/{pin}"
                else:
                    self.driver[net] = ("gate", name, pin)
        self._compiled = {}

    def flops(self):
        return [name for name, (cell, _) in self.netlist.instances.items()
                if cell in self.library.cells and self.library.cells[cell]["state"] is not None]

    def run(self, values):
        """values(key) gives the random value of a free source: port:, pin: or flop:NAME."""
        self.values = {}
        self.source_value = values
        return self

    def net(self, net):
        if net.startswith("const:"):
            return self.mask if net.endswith("1") else 0
        cached = self.values.get(net)
        if cached is not None:
            return cached
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.sources:
                self.values[current] = self.source_value(self.sources[current]) & self.mask
                stack.pop()
                continue
            entry = self.driver.get(current)
            if entry is None:
                self.values[current] = self.source_value(f"net:{current}") & self.mask
                stack.pop()
                continue
            kind, name, pin = entry
            if kind == "flop":
                self.values[current] = self._flop_output(name, pin)
                stack.pop()
                continue
            cell, pins = self.netlist.instances[name]
            missing = [pins[input_pin] for input_pin in self._inputs(cell, pin)
                       if pins.get(input_pin) is not None and not pins[input_pin].startswith("const:")
                       and pins[input_pin] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = self._evaluate(cell, pin, pins)
            stack.pop()
        return self.values[net]

    def _inputs(self, cell, pin):
        function = self.library.cells[cell]["pins"][pin][1]
        return [token for token in re.findall(r"[A-Za-z_]\w*", function)]

    def _evaluate(self, cell, pin, pins):
        function = self.library.cells[cell]["pins"][pin][1]
        if function == "1":
            return self.mask
        if function == "0":
            return 0
        code = self._compiled.get(function)
        if code is None:
            code = compile(function, function, "eval")
            self._compiled[function] = code
        scope = {}
        for token in re.findall(r"[A-Za-z_]\w*", function):
            net = pins.get(token)
            scope[token] = self.net(net) if net is not None else 0
        return eval(code, {}, scope) & self.mask

    def _flop_output(self, name, pin):
        cell, pins = self.netlist.instances[name]
        entry = self.library.cells[cell]
        data = self.source_value(f"flop:{name}") & self.mask
        first, second = entry["state"]
        scope = {token: 0 for token in re.findall(r"[A-Za-z_]\w*", entry["next"])}
        scope["D"] = data
        state = eval(entry["next"], {}, scope) & self.mask
        function = entry["pins"][pin][1]
        scope = {first: state, second: ~state & self.mask}
        return eval(function, {}, scope) & self.mask


class Sources:
    """Random free sources, the same for every netlist, with named ones overridden."""

    def __init__(self, width, seed):
        self.width = width
        self.seed = seed
        self.cache = {}
        self.fixed = {}

    def __call__(self, key):
        if key in self.fixed:
            return self.fixed[key]
        value = self.cache.get(key)
        if value is None:
            generator = random.Random(f"{self.seed}:{key}")
            value = generator.getrandbits(self.width)
            self.cache[key] = value
        return value


# Proof

class Cone:
    """Nets' logic back to the free sources, written as Verilog for a proof by Yosys's SAT solver.

    Free sources carry the same names as in Simulator (port:, flop:, pin:, net:), shared through
    `variables` by every cone of one proof, so that cones of two netlists meet at equal sources.
    A source in `fixed` becomes a constant.
    """

    def __init__(self, simulator, tag, variables, fixed=None):
        self.simulator = simulator
        self.tag = tag
        self.variables = variables
        self.fixed = fixed or {}
        self.wires = {}
        self.assigns = []
        self.sources = set()

    def _source(self, key):
        if key in self.fixed:
            return "1'b1" if self.fixed[key] else "1'b0"
        self.sources.add(key)
        if key not in self.variables:
            self.variables[key] = f"s_{len(self.variables)}"
        return self.variables[key]

    def _new(self, expression):
        name = f"{self.tag}_{len(self.assigns)}"
        self.assigns.append(f"  wire {name} = {expression};")
        return name

    def wire(self, net):
        if net.startswith("const:"):
            return "1'b1" if net.endswith("1") else "1'b0"
        stack = [net]
        simulator = self.simulator
        while stack:
            current = stack[-1]
            if current in self.wires:
                stack.pop()
                continue
            if current.startswith("const:"):
                self.wires[current] = "1'b1" if current.endswith("1") else "1'b0"
                stack.pop()
                continue
            if current in simulator.sources:
                self.wires[current] = self._source(simulator.sources[current])
                stack.pop()
                continue
            entry = simulator.driver.get(current)
            if entry is None:
                self.wires[current] = self._source(f"net:{current}")
                stack.pop()
                continue
            kind, name, pin = entry
            cell, pins = simulator.netlist.instances[name]
            library_cell = simulator.library.cells[cell]
            if kind == "flop":
                data = self._source(f"flop:{name}")
                tokens = set(re.findall(r"[A-Za-z_]\w*", library_cell["next"]))
                state = re.sub(r"[A-Za-z_]\w*", lambda m: data if m.group(0) == "D" else "1'b0",
                               library_cell["next"])
                first, second = library_cell["state"]
                state_wire = self._new(state)
                function = library_cell["pins"][pin][1]
                expression = re.sub(r"[A-Za-z_]\w*", lambda m: {first: state_wire, second: f"(~{state_wire})"}
                                    .get(m.group(0), "1'b0"), function)
                del tokens
                self.wires[current] = self._new(expression)
                stack.pop()
                continue
            function = library_cell["pins"][pin][1]
            inputs = [pins[token] for token in re.findall(r"[A-Za-z_]\w*", function) if pins.get(token) is not None]
            missing = [item for item in inputs if item not in self.wires and not item.startswith("const:")]
            if missing:
                stack.extend(missing)
                continue
            if function in ("0", "1"):
                expression = f"1'b{function}"
            else:
                expression = re.sub(r"[A-Za-z_]\w*",
                                    lambda m: self.wire(pins[m.group(0)]) if pins.get(m.group(0)) is not None
                                    else "1'b0", function)
            self.wires[current] = self._new(expression)
            stack.pop()
        return self.wires[net]


def prove(cones, goals, variables, path, assumption="1'b1"):
    """Proves with Yosys's SAT solver that each goal (a Verilog condition over the cones' wires)
    holds for every value of the free sources under which `assumption` holds. Writes the miter
    to path and the solver's log beside it; returns (True, log) or (False, log)."""
    import subprocess
    lines = ["// Miter written by scripts/eco_netlist.py", "module miter ("]
    ports = [f"  input wire {name}" for name in sorted(set(variables.values()), key=lambda n: int(n[2:]))]
    ports.append("  output wire ok")
    lines.append(",\n".join(ports))
    lines.append(");")
    for cone in cones:
        lines.extend(cone.assigns)
    lines.append(f"  wire assumption = {assumption};")
    lines.append("  assign ok = ~assumption | (" + " & ".join(f"({goal})" for goal in goals) + ");")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    script = f"read_verilog {path}; hierarchy -top miter; proc; opt_clean; sat -prove ok 1 -verify -show-inputs"
    try:
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        with open(str(path) + ".log", "w") as handle:
            handle.write("timed out after 900 s: not proved\n")
        return False, "timed out"
    text = result.stdout + result.stderr
    with open(str(path) + ".log", "w") as handle:
        handle.write(text)
    proved = result.returncode == 0 and "ERROR" not in text
    return proved, text
