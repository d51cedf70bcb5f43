"""Flat gate-level connectivity from a Verilog netlist or a DEF, and scan chain tracing."""

import re

from lefdef import ReadError, open_text, split_bus

PORT = "PIN"


class Netlist:
    """Instances, their masters and nets; a port is an instance named PIN with the port name as its pin."""

    def __init__(self):
        self.top = None
        self.ports = {}
        self.instances = {}
        self.nets = {}
        self.aliases = {}

    def connect(self, instance, pin, net):
        self.nets.setdefault(net, []).append((instance, pin))

    @classmethod
    def from_def(cls, design):
        netlist = cls()
        for name, component in design.components.items():
            netlist.instances[name] = component.master
        for name, pin in design.pins.items():
            netlist.ports[name] = pin.direction
        for net, members in design.nets.items():
            for instance, pin in members:
                netlist.connect(instance, pin, net)
        return netlist

    @classmethod
    def from_verilog(cls, path, top=None):
        netlist = cls()
        VerilogReader(netlist, path, top).read()
        netlist.merge_aliases()
        return netlist

    def merge_aliases(self):
        """Fold assign statements into their nets so that tracing sees one net."""
        if not self.aliases:
            return
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in self.aliases.items():
            a, b = find(left), find(right)
            if a != b:
                parent[a] = b
        merged = {}
        for net, members in self.nets.items():
            merged.setdefault(find(net), []).extend(members)
        self.nets = merged

    def pin_nets(self):
        table = {}
        for net, members in self.nets.items():
            for member in members:
                table[member] = net
        return table


class VerilogReader:
    IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"

    def __init__(self, netlist, path, top):
        self.netlist = netlist
        self.path = path
        self.top = top
        self.buses = {}

    def read(self):
        with open_text(self.path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        modules = re.findall(r"\bmodule\s+(" + self.IDENT + r")(.*?)\bendmodule\b", text, flags=re.S)
        if not modules:
            raise ReadError(f"{self.path}: no module")
        names = [name for name, _ in modules]
        if self.top is None:
            if len(modules) > 1:
                raise ReadError(f"{self.path}: several modules ({', '.join(names[:5])}); a flat netlist is expected")
            self.top = names[0]
        body = dict(modules).get(self.top)
        if body is None:
            raise ReadError(f"{self.path}: no module {self.top}")
        self.netlist.top = self.top
        self._read_body(body, set(names) - {self.top})

    def _read_body(self, body, submodules):
        # the port list in the header ends at the first ');'
        header_end = body.find(");")
        statements = body[header_end + 2:].split(";")
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            keyword = words[0]
            if keyword in ("input", "output", "inout"):
                self._declare_ports(keyword, words[1] if len(words) > 1 else "")
            elif keyword in ("wire", "tri", "supply0", "supply1", "reg", "timeunit", "timeprecision"):
                self._declare_wires(words[1] if len(words) > 1 else "")
            elif keyword == "assign":
                self._assign(words[1])
            elif keyword in ("parameter", "localparam", "specify", "endspecify"):
                continue
            else:
                self._instance(statement, submodules)

    def _range(self, text):
        match = re.match(r"\s*\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*(.*)$", text, flags=re.S)
        if match:
            return int(match.group(1)), int(match.group(2)), match.group(3)
        return None, None, text

    def _names(self, text):
        return [name.strip() for name in text.split(",") if name.strip()]

    def _declare_ports(self, direction, text):
        text = re.sub(r"^\s*(wire|logic|reg)\b", "", text)
        high, low, rest = self._range(text)
        direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}[direction]
        for name in self._names(rest):
            name = self._plain(name)
            if high is None:
                self.netlist.ports[name] = direction
                self.netlist.connect(PORT, name, name)
            else:
                self.buses[name] = (high, low)
                for bit in self._bits(high, low):
                    port = f"{name}[{bit}]"
                    self.netlist.ports[port] = direction
                    self.netlist.connect(PORT, port, port)

    def _declare_wires(self, text):
        high, low, rest = self._range(text)
        if high is None:
            return
        for name in self._names(rest):
            self.buses[self._plain(name)] = (high, low)

    @staticmethod
    def _bits(high, low):
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    @staticmethod
    def _plain(name):
        name = name.strip()
        if name.startswith("\\"):
            return name[1:].strip()
        return name

    def _expand(self, expression):
        """Bit-level net names of an expression, most significant first; constants become None."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            if not expression.endswith("}"):
                raise ReadError(f"{self.path}: cannot read {expression[:60]}")
            inner = expression[1:-1]
            if re.match(r"^\s*\d+\s*\{", inner):
                raise ReadError(f"{self.path}: replication is not read: {expression[:60]}")
            bits = []
            for part in self._split_top(inner):
                bits.extend(self._expand(part))
            return bits
        constant = re.match(r"^(\d+)'([bhdo])([0-9a-fA-FxXzZ_]+)$", expression)
        if constant:
            return [None] * int(constant.group(1))
        if expression.startswith("\\"):
            end = expression.find(" ")
            name = expression[1:] if end < 0 else expression[1:end]
            rest = "" if end < 0 else expression[end:].strip()
        else:
            match = re.match(r"^([A-Za-z_][A-Za-z0-9_$]*)\s*(.*)$", expression, flags=re.S)
            if not match:
                raise ReadError(f"{self.path}: cannot read {expression[:60]}")
            name, rest = match.group(1), match.group(2).strip()
        if not rest:
            if name in self.buses:
                return [f"{name}[{bit}]" for bit in self._bits(*self.buses[name])]
            return [name]
        select = re.match(r"^\[\s*(-?\d+)\s*(?::\s*(-?\d+)\s*)?\]$", rest)
        if not select:
            raise ReadError(f"{self.path}: cannot read {expression[:60]}")
        if select.group(2) is None:
            return [f"{name}[{int(select.group(1))}]"]
        return [f"{name}[{bit}]" for bit in self._bits(int(select.group(1)), int(select.group(2)))]

    @staticmethod
    def _split_top(text):
        parts, depth, start = [], 0, 0
        for at, char in enumerate(text):
            if char in "({[":
                depth += 1
            elif char in ")}]":
                depth -= 1
            elif char == "," and depth == 0:
                parts.append(text[start:at])
                start = at + 1
        parts.append(text[start:])
        return [part for part in parts if part.strip()]

    def _assign(self, text):
        left, right = text.split("=", 1)
        left_bits = self._expand(left)
        right_bits = self._expand(right)
        if len(left_bits) != len(right_bits):
            raise ReadError(f"{self.path}: assign widths differ: {text[:60]}")
        for target, source in zip(left_bits, right_bits):
            if target is not None and source is not None:
                self.netlist.aliases[target] = source

    def _instance(self, statement, submodules):
        match = re.match(r"^(" + self.IDENT + r")\s*(?:#\s*\(.*?\)\s*)?(" + self.IDENT + r")\s*\((.*)\)$",
                         statement, flags=re.S)
        if not match:
            raise ReadError(f"{self.path}: cannot read statement: {statement[:80]}")
        master = self._plain(match.group(1))
        name = self._plain(match.group(2))
        if master in submodules:
            raise ReadError(f"{self.path}: {name} is a {master}, and hierarchical netlists are not read")
        self.netlist.instances[name] = master
        for connection in self._split_top(match.group(3)):
            pin_match = re.match(r"^\s*\.\s*(" + self.IDENT + r")\s*\((.*)\)\s*$", connection, flags=re.S)
            if not pin_match:
                raise ReadError(f"{self.path}: {name}: positional connections are not read")
            pin = self._plain(pin_match.group(1))
            bits = self._expand(pin_match.group(2))
            if len(bits) == 1:
                if bits[0] is not None:
                    self.netlist.connect(name, pin, bits[0])
            else:
                for index, bit in enumerate(bits):
                    if bit is not None:
                        self.netlist.connect(name, f"{pin}[{len(bits) - 1 - index}]", bit)


# scan chains

SCAN_INPUT = "SI"
SCAN_OUTPUTS = ("QN", "Q")


def is_scan_flop(macro):
    return macro is not None and SCAN_INPUT in macro.pins and any(pin in macro.pins for pin in SCAN_OUTPUTS)


def is_inverter(master):
    return master.startswith(("INV", "CKINV"))


class ChainTracer:
    """Follows scan_in[k] through buffers, inverters and scan flops (SI to QN) to scan_out[k]."""

    def __init__(self, netlist, lef):
        self.netlist = netlist
        self.lef = lef
        self.pin_net = netlist.pin_nets()
        missing = sorted({master for master in netlist.instances.values() if master not in lef.macros})
        if missing:
            raise ReadError(f"masters in no LEF: {', '.join(missing[:8])}")

    def macro(self, instance):
        return self.lef.macros[self.netlist.instances[instance]]

    def _pass_through(self, instance):
        """Output pin of a one-input one-output cell that is not a register, else None."""
        macro = self.macro(instance)
        if is_scan_flop(macro) or macro.is_block():
            return None
        inputs = macro.signal_pins("INPUT")
        outputs = macro.signal_pins("OUTPUT")
        if len(inputs) == 1 and len(outputs) == 1:
            return outputs[0].name
        return None

    def _next(self, net):
        """Follow a net to the next scan flop SI pin or scan_out port; returns (kind, name, inversions)."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inversions = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.netlist.nets.get(current, []):
                if instance == PORT:
                    if self.netlist.ports.get(pin) == "OUTPUT" and split_bus(pin)[0] == "scan_out":
                        found.append(("port", pin, inversions))
                    continue
                macro = self.macro(instance)
                if is_scan_flop(macro) and pin == SCAN_INPUT:
                    found.append(("flop", instance, inversions))
                    continue
                direction = macro.pins.get(pin).direction if pin in macro.pins else None
                if direction != "INPUT":
                    continue
                output = self._pass_through(instance)
                if output is None:
                    continue
                next_net = self.pin_net.get((instance, output))
                if next_net is not None:
                    stack.append((next_net, inversions + (1 if is_inverter(self.netlist.instances[instance]) else 0)))
        return found

    def trace(self, index):
        start = f"scan_in[{index}]"
        if start not in self.netlist.ports:
            return {"index": index, "flops": [], "error": f"no port {start}", "inversions": 0}
        net = self.pin_net.get((PORT, start))
        flops = []
        inversions = 0
        visited = set()
        while True:
            found = self._next(net) if net is not None else []
            if len(found) != 1:
                where = flops[-1] if flops else start
                if not found:
                    error = f"chain stops after {where}"
                else:
                    error = f"chain forks after {where} into {', '.join(item[1] for item in found[:4])}"
                return {"index": index, "flops": flops, "error": error, "inversions": inversions}
            kind, name, path_inversions = found[0]
            inversions += path_inversions
            if kind == "port":
                error = None if name == f"scan_out[{index}]" else f"chain ends at {name}"
                return {"index": index, "flops": flops, "error": error, "inversions": inversions, "end": name}
            if name in visited:
                return {"index": index, "flops": flops, "error": f"chain loops at {name}", "inversions": inversions}
            visited.add(name)
            flops.append(name)
            macro = self.macro(name)
            output = "QN" if "QN" in macro.pins else "Q"
            if output == "QN":
                inversions += 1
            net = self.pin_net.get((name, output))

    def scan_flops(self):
        return [name for name, master in self.netlist.instances.items()
                if name != PORT and is_scan_flop(self.lef.macros.get(master))]

    def chain_count(self):
        indices = [split_bus(port)[1] for port in self.netlist.ports if split_bus(port)[0] == "scan_in"]
        return sorted(index for index in indices if index is not None)
