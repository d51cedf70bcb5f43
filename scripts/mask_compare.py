#!/usr/bin/env python3
"""Layers that differ between two GDS files of one design, such as a released layout and its metal ECO."""

import argparse
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

PURPOSES = {"drawing": "", "pin": ".pin", "label": ".label", "net": ".net", "blockage": ".blockage"}
# A GDS written without the library cells merged in holds no base layer at all, and would show every base
# layer unchanged, so each of these must be present in at least one of the two files.
BASE_LAYERS = ("well", "fin", "Gate", "GCut", "Active", "Nselect", "Pselect", "LIG", "LISD", "V0", "M1")
ARRAY = re.compile(r"\[[^*]*\*(\d+);[^*]*\*(\d+)\]$")


class CompareError(Exception):
    pass


# layer map

def read_layer_map(paths):
    """Names by (layer, datatype) from KLayout layer properties (.lyp) or a technology's layer map (.lyt)."""
    names = {}
    for path in paths:
        try:
            root = ElementTree.parse(path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            raise CompareError(f"cannot read the layer map {path}: {error}") from None
        found = {}
        for element in root.iter("properties"):
            source = re.match(r"^\s*(\d+)/(\d+)(?:@\d+)?\s*$", element.findtext("source") or "")
            words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", element.findtext("name") or "").split()
            if not source or not words:
                continue
            suffix = PURPOSES.get(words[-1].lower())
            name = "_".join(words[:-1]) + suffix if suffix is not None and len(words) > 1 else "_".join(words)
            found.setdefault((int(source.group(1)), int(source.group(2))), name)
        for element in root.iter("layer-map"):
            for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", element.text or ""):
                found.setdefault((int(layer), int(datatype)), name)
        if not found:
            raise CompareError(f"the layer map {path} names no layer")
        for key, name in found.items():
            names.setdefault(key, name)
    return names


def layer_label(key):
    return f"{key[0]}/{key[1]}"


# layouts

def shape_key(shape):
    # net names, which the layout writer puts on wires as properties, are not on a mask
    text = shape.to_s()
    return text.partition(" props=")[0] if shape.prop_id else text


def array_size(text):
    match = ARRAY.search(text)
    return int(match.group(1)) * int(match.group(2)) if match else 1


class Survey:
    """One GDS: its top cell's own shapes and instances, and every other cell's content by layer."""

    def __init__(self, path):
        import klayout.db as db

        if not os.path.isfile(path):
            raise CompareError(f"cannot read {path}: no such file")
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise CompareError(f"cannot read {path}: {str(error).splitlines()[0]}") from None
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise CompareError(f"{path} has {len(tops)} top cells" + (f": {', '.join(cell.name for cell in tops)}"
                                                                       if tops else ""))
        self.top = tops[0]
        self.dbu = self.layout.dbu
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        self.survey_cells()
        self.survey_top()

    def survey_cells(self):
        # a digest of each cell's content on each layer, its own shapes and the placed children that carry it
        self.digest = {}
        self.flat = {}
        for index in self.layout.each_cell_bottom_up():
            if index == self.top.cell_index():
                continue
            cell = self.layout.cell(index)
            name = self.names[index]
            children = [(self.names[instance.cell_index], str(instance.cell_inst).partition(" ")[2])
                        for instance in cell.each_inst()]
            digests, counts = {}, {}
            for key, layer in self.layers.items():
                own = sorted(shape_key(shape) for shape in cell.shapes(layer).each())
                placed = sorted((child, trans, self.digest[child][key]) for child, trans in children
                                if self.digest[child].get(key))
                count = len(own) + sum(self.flat[child][key] * array_size(trans) for child, trans, _ in placed)
                if count:
                    digests[key] = hashlib.sha1(repr((own, placed)).encode()).hexdigest()
                    counts[key] = count
            self.digest[name] = digests
            self.flat[name] = counts

    def survey_top(self):
        self.shapes = {key: Counter(shape_key(shape) for shape in self.top.shapes(layer).each())
                       for key, layer in self.layers.items()}
        raw = Counter(str(instance.cell_inst) for instance in self.top.each_inst())
        self.instances = Counter()
        for text, count in raw.items():
            index, _, trans = text.partition(" ")
            self.instances[(self.names[int(index[1:])], trans)] += count

    def present(self):
        """Layers with at least one shape under the top cell."""
        keys = {key for key, shapes in self.shapes.items() if shapes}
        for name, _ in self.instances:
            keys |= set(self.flat.get(name, {}))
        return keys

    def count(self, name, trans, key):
        return self.flat.get(name, {}).get(key, 0) * array_size(trans)


def compare_layer(base, new, key, added_instances, removed_instances):
    """Shapes and carrying instances added and removed on one layer, counted flat."""
    empty = Counter()
    added_shapes = new.shapes.get(key, empty) - base.shapes.get(key, empty)
    removed_shapes = base.shapes.get(key, empty) - new.shapes.get(key, empty)
    added = {instance: count for instance, count in added_instances.items() if new.count(*instance, key)}
    removed = {instance: count for instance, count in removed_instances.items() if base.count(*instance, key)}

    # a cell that is placed alike in both but differs on this layer changes every one of its instances
    altered = {name for name in set(base.digest) & set(new.digest)
               if base.digest[name].get(key) != new.digest[name].get(key)}
    if altered:
        for instance, count in new.instances.items():
            if instance[0] in altered and new.count(*instance, key):
                added[instance] = max(added.get(instance, 0), count)
        for instance, count in base.instances.items():
            if instance[0] in altered and base.count(*instance, key):
                removed[instance] = max(removed.get(instance, 0), count)
    return {"shapes_added": added_shapes, "shapes_removed": removed_shapes, "added": added, "removed": removed,
            "altered": altered, "flat_added": sum(added_shapes.values()) + sum(count * new.count(*instance, key)
                                                           for instance, count in added.items()),
            "flat_removed": sum(removed_shapes.values()) + sum(count * base.count(*instance, key)
                                                               for instance, count in removed.items())}


# flat xor within the differences

def placements(survey, keys, names):
    """The top cell's instances with one of the keys or of one of the cells, by key."""
    found = {}
    if not keys and not names:
        return found
    for instance in survey.top.each_inst():
        key = (survey.names[instance.cell_index], str(instance.cell_inst).partition(" ")[2])
        if key in keys or key[0] in names:
            found.setdefault(key, []).append(instance)
    return found


def key_box(text):
    """Box of a shape from its key, or None for a kind of shape that is not read back."""
    import klayout.db as db

    kinds = {"box": db.Box, "path": db.Path, "polygon": db.Polygon, "simple_polygon": db.SimplePolygon,
             "text": db.Text}
    kind, _, geometry = text.partition(" ")
    if kind not in kinds:
        return None
    return kinds[kind].from_s(geometry).bbox()


def difference_box(survey, key, shapes, instances, placed):
    import klayout.db as db

    box = db.Box()
    layer = survey.layers.get(key)
    if layer is None:
        return box
    unread = set()
    for shape in shapes:
        found = key_box(shape)
        if found is None:
            unread.add(shape)
        else:
            box += found
    if unread:
        for shape in survey.top.shapes(layer).each():
            if shape_key(shape) in unread:
                box += shape.bbox()
    for instance in instances:
        for placement in placed.get(instance, []):
            box += placement.bbox_per_layer(layer)
    return box


def xor_area(base, new, key, box):
    """Area of the flat XOR in um2, from the shapes that touch the box in either file."""
    import klayout.db as db

    regions = []
    for survey in (base, new):
        layer = survey.layers.get(key)
        region = db.Region()
        if layer is not None:
            region = db.Region(survey.top.begin_shapes_rec_touching(layer, box))
        regions.append(region)
    difference = regions[0] ^ regions[1]
    return 0 if difference.is_empty() else difference.area() * base.dbu * base.dbu


def main():
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "KLayout")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="GDS of the layout that the change starts from")
    parser.add_argument("--gds", required=True, help="GDS of the changed layout")
    parser.add_argument("--layer-map", nargs="+",
                        default=[os.path.join(kit, "asap7.lyp"), os.path.join(kit, "asap7.lyt")],
                        help="layer properties (.lyp) or technology (.lyt) files that name the layers, the first "
                        "name found taken")
    parser.add_argument("--base-layers", nargs="+", default=list(BASE_LAYERS),
                        help="names of the kit's base layers, each expected in at least one file")
    parser.add_argument("--no-xor", action="store_true", help="judge by the hierarchy alone, without the flat XOR")
    args = parser.parse_args()

    try:
        names = read_layer_map(args.layer_map)
        base = Survey(args.base)
        new = Survey(args.gds)
        if base.top.name != new.top.name:
            raise CompareError(f"the top cells differ: {base.top.name} in {args.base}, {new.top.name} in {args.gds}")
        if abs(base.dbu - new.dbu) > 1e-12:
            raise CompareError(f"the database units differ: {base.dbu:g} and {new.dbu:g} um")
    except CompareError as error:
        print(error)
        print("FAIL")
        return 1
    print(f"top cell {base.top.name}, {sum(base.instances.values())} and {sum(new.instances.values())} placements, "
          f"database unit {base.dbu:g} um")
    common = set(base.digest) & set(new.digest)
    differing = sorted(name for name in common if base.digest[name] != new.digest[name])
    print(f"cells below the top with the same content in both files: {len(common) - len(differing)} of {len(common)}"
          + "".join(f"; {text}: {', '.join(cells[:4])}{', ...' if len(cells) > 4 else ''}" for text, cells in (
              ("differing", differing), ("only in the base", sorted(set(base.digest) - common)),
              ("only in the changed file", sorted(set(new.digest) - common))) if cells))

    # base layers of the kit
    by_name = {name: key for key, name in sorted(names.items(), reverse=True)}
    present = base.present() | new.present()
    print("expected base layers: " + ", ".join(f"{name} {layer_label(by_name[name])}" if name in by_name else
                                              f"{name} (not in the layer map)" for name in args.base_layers))
    unnamed = [name for name in args.base_layers if name not in by_name]
    absent = [name for name in args.base_layers if name in by_name and by_name[name] not in present]
    if unnamed or absent:
        print("; ".join(([f"not in the layer map: {' '.join(unnamed)}"] if unnamed else [])
                        + ([f"absent from both files: {' '.join(absent)}"] if absent else [])))
        print("FAIL")
        return 1
    missing = sorted(key for key in names if key not in present)
    if missing:
        print(f"in the layer map, absent from both files: {len(missing)} "
              f"({', '.join(names[key] for key in missing[:8])}{', ...' if len(missing) > 8 else ''})")

    # layer by layer, by the hierarchy
    added_instances = new.instances - base.instances
    removed_instances = base.instances - new.instances
    results = {key: compare_layer(base, new, key, added_instances, removed_instances) for key in sorted(present)}
    differs = {key: bool(result["shapes_added"] or result["shapes_removed"] or result["added"] or result["removed"])
               for key, result in results.items()}

    # flat xor of the changed layers within the box of their differences
    areas = {}
    boxes = []
    begin = time.time()
    if any(differs.values()) and not args.no_xor:
        altered = set().union(*(result["altered"] for result in results.values()))
        placed_base = placements(base, removed_instances, altered)
        placed_new = placements(new, added_instances, altered)
        for key, result in results.items():
            if differs[key]:
                box = difference_box(base, key, result["shapes_removed"], result["removed"], placed_base)
                box += difference_box(new, key, result["shapes_added"], result["added"], placed_new)
                areas[key] = xor_area(base, new, key, box)
                boxes.append(box)
    xor_seconds = time.time() - begin

    # the xor, where it ran, judges the layer: placements can differ while the flat mask does not
    rows = []
    changed = []
    alike = []
    for key, result in results.items():
        name = names.get(key, layer_label(key))
        status = "changed" if differs[key] and areas.get(key) != 0 else "same"
        if status == "changed":
            changed.append(name)
        elif differs[key]:
            alike.append(name)
        rows.append((layer_label(key), name, status, result["flat_added"], result["flat_removed"],
                     sum(result["added"].values()), sum(result["removed"].values()),
                     f"{areas[key]:.4f}" if key in areas else "-", "xor" if key in areas else "hierarchy"))

    header = ("layer", "name", "status", "shapes added", "shapes removed", "cells added", "cells removed",
              "xor um2", "method")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    print("  ".join(f"{text:{width}}" for text, width in zip(header, widths)).rstrip())
    for row in rows:
        print("  ".join(f"{str(value):{'<' if column < 3 or column == 8 else '>'}{widths[column]}}"
                        for column, value in enumerate(row)).rstrip())
    print("shapes are counted flat, the top cell's own and those of the placed cells that carry the layer")
    if areas:
        whole = boxes[0]
        for box in boxes[1:]:
            whole += box
        print(f"xor of the {len(areas)} layer{'s' if len(areas) > 1 else ''} that the hierarchy finds changed, "
              f"in {xor_seconds:.1f} s, within "
              f"({whole.left * base.dbu:.3f}, {whole.bottom * base.dbu:.3f}) to "
              f"({whole.right * base.dbu:.3f}, {whole.top * base.dbu:.3f}) um")
    if alike:
        print(f"placements or shapes differ, the flat layer does not: {' '.join(alike)}")
    base_changed = [name for name in args.base_layers if name in changed]
    print("changed base layers: " + (" ".join(base_changed) or "none"))
    print("changed masks: " + (" ".join(changed) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
