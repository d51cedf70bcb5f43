"""Functional patch of a routed layout: the fan-in cones of the registers whose next state differs between the
released layout's netlist and the changed synthesized netlist, written as Tcl lists for the layout's ECO script."""

import argparse
import hashlib
import random
import re
import sys

from lefdef import ReadError, open_text, read_lefs
from netlist import PORT, Netlist

LEAF_CELLS = re.compile(r"^(DFF|SDF|ICG|fakeram)")
TIE_CELLS = re.compile(r"^TIE(HI|LO)")
CLOCK_PINS = {"CLK"}
PREFIX = "eco1_"


def family(master):
    """A cell's function, without drive strength and threshold flavour."""
    return re.sub(r"(x\d+\w*)?_ASAP7_75t_\w+$", "", master)


def scan_twin(master):
    match = re.match(r"^DFF([HL])QNx([1-3])_ASAP7_75t_(\w+)$", master)
    if not match:
        raise ReadError(f"register master {master} has no scan twin")
    return f"SDF{match.group(1)}x{match.group(2)}_ASAP7_75t_{match.group(3)}"


def read_functions(paths):
    """Output functions of the kit's cells from Liberty, as Python expressions on the input pins."""
    functions = {}
    cell = pin = None
    for path in paths:
        with open_text(path) as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    if not re.fullmatch(r"[\w\s~&|()]+", text):
                        raise ReadError(f"{path}: cannot read the function of {cell}/{pin}: {match.group(1)}")
                    functions.setdefault(cell, {})[pin] = text
    return functions


# bit-parallel patterns: blocks of leaves that are mostly 0, even and mostly 1, so that wide conditions
# such as a saturated count are met in some patterns
BLOCK = 512
ONE_CHANCES = (0.5, 0.1, 0.9, 0.97)
WIDTH = BLOCK * len(ONE_CHANCES)
MASK = (1 << WIDTH) - 1


def leaf_value(name):
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest(), "big")
    generator = random.Random(seed)
    value = 0
    for index, chance in enumerate(ONE_CHANCES):
        bits = 0
        for bit in range(BLOCK):
            if generator.random() < chance:
                bits |= 1 << bit
        value |= bits << (index * BLOCK)
    return value


class Design:
    """A flat netlist with a simulated signature on every net; registers, macros and ports are its leaves."""

    def __init__(self, path, lef, functions, old_registers=None):
        self.netlist = Netlist.from_verilog(path)
        self.lef = lef
        self.masters = self.netlist.instances
        missing = sorted({m for m in self.masters.values() if m not in lef.macros})
        if missing:
            raise ReadError(f"{path}: masters in no LEF: {', '.join(missing[:8])}")
        self.pin_net = self.netlist.pin_nets()
        self.driver = {}
        for net, members in self.netlist.nets.items():
            for instance, pin in members:
                if self.is_output(instance, pin):
                    if net in self.driver:
                        raise ReadError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (instance, pin)
        self.functions = functions
        self.old_registers = old_registers
        self.signature = {}
        self.fresh = {}
        self.compiled = {}
        for net in self.driver:
            self.evaluate(net)

    def is_output(self, instance, pin):
        if instance == PORT:
            return self.netlist.ports[pin] == "INPUT"
        macro = self.lef.macros[self.masters[instance]]
        return macro.pins[pin].direction == "OUTPUT"

    def inputs(self, instance):
        macro = self.lef.macros[self.masters[instance]]
        return sorted(pin.name for pin in macro.signal_pins("INPUT"))

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.functions.get(master, {}).get(pin)
            if text is None:
                raise ReadError(f"no function for {master}/{pin}")
            self.compiled[key] = compile(text, f"{master}/{pin}", "eval")
        return self.compiled[key]

    def evaluate(self, net):
        """Signature of a net and whether it depends on a register that the released netlist lacks."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signature:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                raise ReadError(f"net {current} has no driver")
            instance, pin = driver
            if instance == PORT or LEAF_CELLS.match(self.masters[instance]):
                leaf = f"port {pin}" if instance == PORT else f"{instance}/{pin}"
                self.signature[current] = leaf_value(leaf)
                self.fresh[current] = (instance != PORT and self.old_registers is not None
                                       and instance not in self.old_registers)
                stack.pop()
                continue
            nets = {p: self.pin_net.get((instance, p)) for p in self.inputs(instance)}
            pending = [n for n in nets.values() if n is not None and n not in self.signature]
            if pending:
                stack.extend(pending)
                continue
            values = {p: (self.signature[n] if n is not None else 0) for p, n in nets.items()}
            self.signature[current] = eval(self.function(self.masters[instance], pin), {}, values) & MASK
            self.fresh[current] = any(self.fresh[n] for n in nets.values() if n is not None)
            stack.pop()
        return self.signature[net]

    def registers(self):
        return sorted(name for name, master in self.masters.items() if LEAF_CELLS.match(master))


def tcl_word(text):
    if re.match(r"^[A-Za-z0-9_.\[\]$/:-]+$", text) and "[" not in text and "$" not in text:
        return text
    return "{" + text + "}"


def tcl_list(items):
    return " ".join(tcl_word(str(item)) for item in items)


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--final", required=True, help="final netlist of the released layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="the kit's Liberty, for the cells' functions")
    parser.add_argument("--out", required=True, help="Tcl lists for the ECO script")
    parser.add_argument("--report", required=True)
    args = parser.parse_args(argv)

    lef = read_lefs(args.lef)
    functions = read_functions(args.liberty)
    # the released layout's own netlist is the reference, since repair moved inverters and buffers across
    # the synthesized nets, so a net of the synthesized netlist can carry another function in the layout
    old = Design(args.final, lef, functions)
    old_registers = set(old.registers())
    new = Design(args.new, lef, functions, old_registers)

    # nets of the layout by signature, driven by a gate; synthesized gates ahead of repair's buffers
    # (equivalence of the ECO's final netlist with the changed one is proved by the sign-off, so a match needs no
    # proof here)
    reusable = {}
    drivers = sorted(old.driver.items(), key=lambda item: (re.match(r"^_\d+_$", item[1][0]) is None, item[0]))
    for net, (instance, pin) in drivers:
        if instance == PORT:
            continue
        master = old.masters[instance]
        if LEAF_CELLS.match(master) or TIE_CELLS.match(master):
            continue
        signature = old.signature[net]
        if signature not in (0, MASK):
            reusable.setdefault(signature, (instance, pin))

    changed = []
    added = []
    for register in new.registers():
        pins = [p for p in new.inputs(register) if p not in CLOCK_PINS]
        if register not in old_registers:
            added.append(register)
            continue
        for pin in pins:
            net = new.pin_net.get((register, pin))
            old_net = old.pin_net.get((register, pin))
            if net is None or old_net is None:
                if net != old_net:
                    raise ReadError(f"{register}/{pin} is connected in one netlist only")
                continue
            if new.fresh[net] or new.signature[net] != old.signature[old_net]:
                changed.append((register, pin))
    removed = sorted(old_registers - set(new.registers()))
    if removed:
        raise ReadError(f"registers of the released netlist are gone: {', '.join(removed[:8])}")
    for name, master in new.masters.items():
        if name not in old_registers and name in added and not master.startswith("DFF"):
            raise ReadError(f"new register {name} is a {master}, which the ECO does not place")

    # the cones, from each changed input back to reused nets, registers, ports and ties
    cells = {}
    sources = {}
    reused = set()

    def source(net):
        """How the layout reaches a net of the changed netlist: (kind, reference)."""
        if net in sources:
            return sources[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in sources:
                stack.pop()
                continue
            instance, pin = new.driver[current]
            if instance == PORT:
                sources[current] = ("port", pin)
                stack.pop()
                continue
            master = new.masters[instance]
            if LEAF_CELLS.match(master):
                if instance in old_registers:
                    sources[current] = ("pin", f"{instance}/{pin}")
                else:
                    sources[current] = ("net", PREFIX + current)
                stack.pop()
                continue
            signature = new.signature[current]
            if not new.fresh[current] and signature in reusable and not TIE_CELLS.match(master):
                driver, driver_pin = reusable[signature]
                sources[current] = ("pin", f"{driver}/{driver_pin}")
                reused.add(driver)
                stack.pop()
                continue
            pending = [new.pin_net.get((instance, p)) for p in new.inputs(instance)]
            pending = [n for n in pending if n is not None and n not in sources]
            if pending:
                stack.extend(pending)
                continue
            cells[PREFIX + instance] = (master, instance)
            sources[current] = ("net", PREFIX + current)
            stack.pop()
        return sources[net]

    reconnect = []
    for register, pin in changed:
        reconnect.append((register, pin) + source(new.pin_net[(register, pin)]))
    pins_of = {}
    for (instance, pin), net in new.pin_net.items():
        pins_of.setdefault(instance, []).append((pin, net))
    connections = []
    for register in added:
        cells[register] = (scan_twin(new.masters[register]), register)
    # a new register's cone adds cells while the pins are written, so the loop runs until none is left
    connected = set()
    while len(connected) < len(cells):
        for name, (master, instance) in sorted(cells.items()):
            if name in connected:
                continue
            connected.add(name)
            for pin, net in sorted(pins_of.get(instance, [])):
                if pin in CLOCK_PINS and instance in added:
                    continue
                if new.is_output(instance, pin):
                    connections.append((name, pin, "net", PREFIX + net))
                else:
                    connections.append((name, pin) + source(net))

    nets = sorted({reference for *_, kind, reference in connections + reconnect if kind == "net"})
    with open(args.out, "w") as stream:
        stream.write(f"# written by scripts/eco_patch.py from {args.final} and {args.new}\n")
        stream.write("set eco_cells {\n")
        for name, (master, _) in sorted(cells.items()):
            stream.write(f"  {{{tcl_list([name, master])}}}\n")
        stream.write("}\nset eco_registers {\n")
        for register in added:
            stream.write(f"  {tcl_word(register)}\n")
        stream.write("}\nset eco_nets {\n")
        for net in nets:
            stream.write(f"  {tcl_word(net)}\n")
        stream.write("}\nset eco_connections {\n")
        for connection in connections:
            stream.write(f"  {{{tcl_list(connection)}}}\n")
        stream.write("}\nset eco_reconnect {\n")
        for connection in reconnect:
            stream.write(f"  {{{tcl_list(connection)}}}\n")
        stream.write("}\n")

    gates = [name for name in cells if name not in added]
    with open(args.report, "w") as stream:
        stream.write(f"registers added {len(added)}\n")
        for register in added:
            stream.write(f"  {register}\n")
        stream.write(f"register inputs changed {len(changed)}\n")
        for register, pin in changed:
            stream.write(f"  {register}/{pin}\n")
        stream.write(f"gates copied {len(gates)}\n")
        families = {}
        for name in gates:
            families[family(cells[name][0])] = families.get(family(cells[name][0]), 0) + 1
        for name, count in sorted(families.items()):
            stream.write(f"  {name} {count}\n")
        stream.write(f"nets of the released layout reused {len(reused)}\n")
    print(open(args.report).read(), end="")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except ReadError as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(1)
