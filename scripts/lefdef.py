"""LEF and DEF readers for the project's checks (geometry and connectivity only)."""

import gzip
import re


class ReadError(Exception):
    pass


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def tokens(path):
    with open_text(path) as stream:
        for line in stream:
            hash_at = line.find("#")
            if hash_at >= 0 and '"' not in line:
                line = line[:hash_at]
            yield from line.split()


def unescape(name):
    return name.replace("\\", "")


class Macro:
    def __init__(self, name):
        self.name = name
        self.cell_class = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height

    def is_block(self):
        return self.cell_class.startswith("BLOCK")

    def is_core(self):
        return self.cell_class.startswith("CORE")

    def is_filler(self):
        return self.cell_class in ("CORE SPACER", "CORE ANTENNACELL")

    def is_tap(self):
        return self.cell_class == "CORE WELLTAP"

    def signal_pins(self, direction):
        return [pin for pin in self.pins.values() if pin.use not in ("POWER", "GROUND") and pin.direction == direction]


class MacroPin:
    def __init__(self, name):
        self.name = name
        self.direction = "INPUT"
        self.use = "SIGNAL"
        self.shapes = []


class Lef:
    def __init__(self):
        self.layers = []
        self.routing_layers = []
        self.macros = {}
        self.sites = {}

    def read(self, path):
        stream = tokens(path)
        for token in stream:
            if token == "LAYER":
                self._read_layer(stream)
            elif token == "MACRO":
                self._read_macro(stream)
            elif token == "SITE":
                self._read_site(stream)
            elif token in ("VIA", "VIARULE", "NONDEFAULTRULE"):
                self._skip_to_end(stream, next(stream))
            elif token == "PROPERTYDEFINITIONS":
                self._skip_to_end(stream, "PROPERTYDEFINITIONS")
            elif token == "UNITS":
                self._skip_to_end(stream, "UNITS")
        return self

    @staticmethod
    def _skip_to_end(stream, name):
        previous = None
        for token in stream:
            if previous == "END" and token == name:
                return
            previous = token
        raise ReadError(f"LEF ends inside {name}")

    def _read_site(self, stream):
        name = next(stream)
        previous = None
        for token in stream:
            if token == "SIZE":
                width = float(next(stream))
                next(stream)
                self.sites[name] = (width, float(next(stream)))
            if previous == "END" and token == name:
                return
            previous = token
        raise ReadError(f"LEF ends inside site {name}")

    def _read_layer(self, stream):
        name = next(stream)
        layer_type = None
        previous = None
        for token in stream:
            if previous == "TYPE" and layer_type is None:
                layer_type = token
            if previous == "END" and token == name:
                break
            previous = token
        if name not in self.layers:
            self.layers.append(name)
            if layer_type == "ROUTING":
                self.routing_layers.append(name)

    def _read_macro(self, stream):
        macro = Macro(next(stream))
        for token in stream:
            if token == "END":
                if next(stream) == macro.name:
                    break
            elif token == "CLASS":
                words = []
                for word in stream:
                    if word == ";":
                        break
                    words.append(word)
                macro.cell_class = " ".join(words)
            elif token == "SIZE":
                macro.width = float(next(stream))
                next(stream)
                macro.height = float(next(stream))
            elif token == "PIN":
                pin = self._read_pin(stream)
                macro.pins[pin.name] = pin
            elif token == "OBS":
                for word in stream:
                    if word == "END":
                        break
        self.macros[macro.name] = macro

    def _read_pin(self, stream):
        pin = MacroPin(next(stream))
        layer = None
        previous = None
        for token in stream:
            if previous == "END" and token == pin.name:
                break
            if token == "DIRECTION":
                pin.direction = next(stream)
            elif token == "USE":
                pin.use = next(stream)
            elif token == "LAYER":
                layer = next(stream)
            elif token == "RECT":
                values = [next(stream) for _ in range(4)]
                if values[0] == "MASK":
                    values = values[2:] + [next(stream), next(stream)]
                pin.shapes.append((layer, tuple(float(value) for value in values)))
            previous = token
        return pin

    def layer_index(self, name):
        if name not in self.routing_layers:
            raise ReadError(f"layer {name} is not a routing layer of the technology LEF")
        return self.routing_layers.index(name)


def layer_spacing(tech_lef):
    """Minimum spacing of each routing layer of a technology LEF, in um."""
    spacing = {}
    layer = None
    with open_text(tech_lef) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:1] == ["SPACING"] and len(words) > 1 and layer and layer not in spacing:
                spacing[layer] = float(words[1])
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
                layer = None
    return spacing


def read_lefs(paths):
    lef = Lef()
    for path in paths:
        lef.read(path)
    return lef


# orientation of a placed master: (x, y) in the master -> offset in the die
def transform(orient, width, height, x, y):
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    if orient == "W":
        return height - y, x
    if orient == "E":
        return y, width - x
    if orient == "FW":
        return y, x
    if orient == "FE":
        return height - y, width - x
    raise ReadError(f"unknown orientation {orient}")


def placed_rect(orient, width, height, origin, rect):
    x0, y0 = transform(orient, width, height, rect[0], rect[1])
    x1, y1 = transform(orient, width, height, rect[2], rect[3])
    return (origin[0] + min(x0, x1), origin[1] + min(y0, y1), origin[0] + max(x0, x1), origin[1] + max(y0, y1))


class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = None
        self.x = 0.0
        self.y = 0.0
        self.orient = "N"
        self.halo = None


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = name
        self.direction = "INPUT"
        self.use = "SIGNAL"
        self.ports = []
        self.status = None

    def add_port(self):
        self.ports.append({"shapes": [], "x": None, "y": None, "orient": "N"})
        return self.ports[-1]

    def rects(self):
        found = []
        for port in self.ports:
            if port["x"] is None:
                continue
            for layer, rect in port["shapes"]:
                x0, y0 = transform(port["orient"], 0, 0, rect[0], rect[1])
                x1, y1 = transform(port["orient"], 0, 0, rect[2], rect[3])
                found.append((layer, (port["x"] + min(x0, x1), port["y"] + min(y0, y1),
                                      port["x"] + max(x0, x1), port["y"] + max(y0, y1))))
        return found


class Def:
    def __init__(self, path, read_nets=True):
        self.path = path
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self._read(read_nets)

    def _point(self, stream):
        if next(stream) != "(":
            raise ReadError("DEF point expected")
        x = next(stream)
        y = next(stream)
        if next(stream) != ")":
            raise ReadError("DEF point not closed")
        return float(x) / self.units, float(y) / self.units

    def _read(self, read_nets):
        stream = tokens(self.path)
        for token in stream:
            if token == "UNITS":
                next(stream)
                next(stream)
                self.units = float(next(stream))
            elif token == "DIEAREA":
                points = []
                for word in stream:
                    if word == ";":
                        break
                    if word == "(":
                        x = float(next(stream)) / self.units
                        y = float(next(stream)) / self.units
                        next(stream)
                        points.append((x, y))
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                self.die = (min(xs), min(ys), max(xs), max(ys))
            elif token == "ROW":
                words = []
                for word in stream:
                    if word == ";":
                        break
                    words.append(word)
                self._add_row(words)
            elif token == "COMPONENTS":
                self._read_components(stream)
            elif token == "PINS":
                self._read_pins(stream)
            elif token == "BLOCKAGES":
                self._read_blockages(stream)
            elif token == "NETS" and read_nets:
                self._read_nets(stream)
            elif token == "SPECIALNETS" or (token == "NETS" and not read_nets):
                section = token
                previous = None
                for word in stream:
                    if previous == "END" and word == section:
                        break
                    previous = word
        if self.die is None:
            raise ReadError(f"{self.path}: no DIEAREA")

    def _add_row(self, words):
        # ROW name site x y orient DO n BY m STEP sx sy
        name, site, x, y, orient = words[:5]
        count_x = count_y = 1
        step_x = step_y = 0.0
        if "DO" in words:
            at = words.index("DO")
            count_x = int(words[at + 1])
            count_y = int(words[at + 3])
        if "STEP" in words:
            at = words.index("STEP")
            step_x = float(words[at + 1]) / self.units
            step_y = float(words[at + 2]) / self.units
        self.rows.append({"name": name, "site": site, "x": float(x) / self.units, "y": float(y) / self.units,
                          "orient": orient, "count_x": count_x, "count_y": count_y,
                          "step_x": step_x, "step_y": step_y})

    def _read_components(self, stream):
        next(stream)
        next(stream)
        component = None
        for token in stream:
            if token == "END":
                next(stream)
                break
            if token == "-":
                name = unescape(next(stream))
                component = Component(name, next(stream))
                self.components[name] = component
            elif token in ("PLACED", "FIXED", "COVER") and component is not None:
                component.status = token
                component.x, component.y = self._point(stream)
                component.orient = next(stream)
            elif token == "UNPLACED" and component is not None:
                component.status = token
            elif token == "HALO" and component is not None:
                words = [next(stream) for _ in range(4)]
                if words[0] == "SOFT":
                    words = words[1:] + [next(stream)]
                component.halo = tuple(float(word) / self.units for word in words)

    def _read_pins(self, stream):
        next(stream)
        next(stream)
        pin = None
        port = None
        for token in stream:
            if token == "END":
                next(stream)
                break
            if token == "-":
                pin = Pin(unescape(next(stream)))
                self.pins[pin.name] = pin
                port = None
            elif pin is None:
                continue
            elif token == "NET":
                pin.net = unescape(next(stream))
            elif token == "DIRECTION":
                pin.direction = next(stream)
            elif token == "USE":
                pin.use = next(stream)
            elif token == "PORT":
                port = pin.add_port()
            elif token == "LAYER":
                if port is None:
                    port = pin.add_port()
                layer = next(stream)
                lower = self._point_or_mask(stream)
                upper = self._point(stream)
                port["shapes"].append((layer, lower + upper))
            elif token in ("PLACED", "FIXED", "COVER"):
                if port is None:
                    port = pin.add_port()
                pin.status = token
                port["x"], port["y"] = self._point(stream)
                port["orient"] = next(stream)

    def _point_or_mask(self, stream):
        word = next(stream)
        while word != "(":
            # MASK n or SPACING d or DESIGNRULEWIDTH d
            next(stream)
            word = next(stream)
        x = float(next(stream)) / self.units
        y = float(next(stream)) / self.units
        next(stream)
        return x, y

    def _read_blockages(self, stream):
        next(stream)
        next(stream)
        blockage = None
        for token in stream:
            if token == "END":
                next(stream)
                break
            if token == "-":
                blockage = {"kind": next(stream), "component": None, "rects": []}
                self.blockages.append(blockage)
            elif token == "COMPONENT" and blockage is not None:
                blockage["component"] = unescape(next(stream))
            elif token == "RECT" and blockage is not None:
                blockage["rects"].append(self._point(stream) + self._point(stream))

    def _read_nets(self, stream):
        next(stream)
        next(stream)
        net = None
        in_routing = False
        for token in stream:
            if token == "END" and not in_routing:
                next(stream)
                break
            if token == "-" and not in_routing:
                net = unescape(next(stream))
                self.nets[net] = []
            elif token == ";":
                in_routing = False
                net = None
            elif token == "+":
                in_routing = True
            elif token == "(" and not in_routing and net is not None:
                instance = unescape(next(stream))
                pin = unescape(next(stream))
                next(stream)
                self.nets[net].append((instance, pin))

    def core_box(self, lef):
        if not self.rows:
            raise ReadError(f"{self.path}: no ROW statements, so the core is unknown")
        x0 = y0 = float("inf")
        x1 = y1 = float("-inf")
        for row in self.rows:
            site = lef.sites.get(row["site"])
            width = row["step_x"] * row["count_x"] if row["count_x"] > 1 else (site[0] if site else 0)
            height = site[1] if site else None
            if row["count_y"] > 1:
                height = row["step_y"] * row["count_y"]
            if height is None:
                raise ReadError(f"site {row['site']} is in no LEF")
            if row["count_x"] > 1 and row["step_x"] == 0:
                raise ReadError(f"row {row['name']} has no step")
            x0 = min(x0, row["x"])
            y0 = min(y0, row["y"])
            x1 = max(x1, row["x"] + width)
            y1 = max(y1, row["y"] + height)
        return (x0, y0, x1, y1)


BUS_INDEX = re.compile(r"^(.*)\[(\d+)\]$")


def split_bus(name):
    match = BUS_INDEX.match(name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None
