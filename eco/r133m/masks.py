#!/usr/bin/env python3
# ==============================================================================
# masks.py    Masks changed between two GDS files, layer by layer
# ==============================================================================

import argparse
import hashlib
import multiprocessing
import os
import re
import sys
import textwrap
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

try:
    import klayout.db as db
except ImportError as error:
    print(f"ERROR masks: {error}; run with a Python that has the klayout module")
    sys.exit(2)

START = time.time()
TECHNOLOGY = Path(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyt")
TIMEOUT = 600
RULE = "=" * 80
THIN_RULE = "-" * 80

# Metal1 and every level above it in the stack, with the marker that steers
# only the metal fill. All other kit layers count as base, markers and process
# options the design does not use included, so a name left out here can only
# make the check stricter.
METAL_LEVELS = [
    "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
    "MIM", "Vmim", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2", "Passiv", "NoMetFiller",
]

COUNTING_RULE = """\
A differing shape is one polygon or text that one file draws and the other
does not draw identically at the same place. The top cell's own shapes are
matched one by one. Its instances are matched layer by layer, by placement
and by what their cell draws on the layer; an unmatched one, such as an
instance added, removed or moved, counts every shape its cell draws on the
layer, even where another instance draws the same shape in its place. A count
of 0 means the layer is drawn identically, shape for shape."""

# The worker exits with codes of its own, because a Python process that dies
# of an exception exits 1, which here would read as a result.
PASS, MISS = 10, 11


class Unusable(Exception):
    pass


def note(message):
    print(f"[{time.time() - START:7.1f} s] {message}", flush=True)


# ------------------------------------------------------------------------------
# Kit layers
# ------------------------------------------------------------------------------

def kit_layers(technology_path):
    """Kit layers as (name, (layer, datatype)), in the order of the layer properties."""
    if not technology_path.is_file():
        raise Unusable(f"no technology file at {technology_path}")
    technology = db.Technology()
    technology.load(str(technology_path))
    properties = Path(technology.eff_layer_properties_file())
    try:
        root = ElementTree.parse(properties).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unusable(f"cannot read the layer properties {properties}: {error}")

    layers = []
    names = {}
    for entry in root.iter("properties"):
        # Layer groups
        if entry.find("properties") is not None:
            continue
        name = (entry.findtext("name") or "").strip()
        source = (entry.findtext("source") or "").strip()
        match = re.fullmatch(r"(\d+)/(\d+)", source)
        if not name or match is None:
            raise Unusable(f"{properties}: layer '{name}' has source '{source}', not layer/datatype")
        number = (int(match[1]), int(match[2]))
        if number in names:
            raise Unusable(f"{properties}: {number[0]}/{number[1]} is both {names[number]} and {name}")
        names[number] = name
        layers.append((name, number))

    levels = {level(name) for name, _ in layers}
    unknown = [name for name in METAL_LEVELS if name not in levels]
    if unknown:
        raise Unusable(f"{properties} has no layer {' '.join(unknown)}")
    return properties, layers


def level(name):
    return name.split(".")[0]


def is_base(name):
    return level(name) not in METAL_LEVELS


# ------------------------------------------------------------------------------
# Drawings
# ------------------------------------------------------------------------------

def shape_text(shape):
    if shape.is_text():
        return f"text {shape.text}"
    polygon = shape.polygon
    return str(polygon) if polygon is not None else str(shape)


class Drawing:
    """The top cell's own shapes and instances of one GDS file, and what every
    other cell draws on each layer, keyed by digests of that drawing."""

    def __init__(self, path):
        self.path = path
        if not path.is_file():
            raise Unusable(f"no GDS at {path}")
        options = db.LoadLayoutOptions()
        options.properties_enabled = False
        layout = db.Layout()
        try:
            layout.read(str(path), options)
        except RuntimeError as error:
            raise Unusable(f"cannot read {path}: {error}")

        tops = layout.top_cells()
        if len(tops) != 1:
            raise Unusable(f"{path} has {len(tops)} top cells")
        top = tops[0]
        self.top = top.name
        self.dbu = layout.dbu
        self.layers = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            self.layers[index] = (info.layer, info.datatype)

        # Cell contents
        self.keys = {}
        self.layer_keys = {}
        self.counts = {}
        self.drawn = {}
        for index in layout.each_cell_bottom_up():
            if index == top.cell_index():
                continue
            cell = layout.cell(index)
            if cell.is_ghost_cell():
                raise Unusable(f"{path}: cell {cell.name} is referenced but not defined")
            lines = {}
            counts = Counter()
            for layer_index, number in self.layers.items():
                texts = [shape_text(shape) for shape in cell.shapes(layer_index).each()]
                if texts:
                    lines.setdefault(number, []).extend(texts)
                    counts[number] += len(texts)
            for instance in cell.each_inst():
                child, where = self.placement(instance)
                for number, layer_key in self.layer_keys[child].items():
                    lines.setdefault(number, []).append(f"{layer_key} {where}")
                    counts[number] += self.counts[child][number] * instance.cell_inst.size()
            layer_keys = {number: digest(texts) for number, texts in lines.items()}
            key = digest(f"{number} {layer_key}" for number, layer_key in layer_keys.items())
            self.keys[index] = key
            self.layer_keys[key] = layer_keys
            self.counts[key] = counts
            for number, layer_key in layer_keys.items():
                self.drawn[layer_key] = counts[number]

        # Top cell
        self.shapes = {}
        for layer_index, number in self.layers.items():
            self.shapes[number] = Counter(shape_text(shape) for shape in top.shapes(layer_index).each())
        self.instances = Counter()
        self.sizes = {}
        for instance in top.each_inst():
            placement = self.placement(instance)
            self.instances[placement] += 1
            self.sizes[placement[1]] = instance.cell_inst.size()

        note(f"read {path}: {layout.cells()} cells, {sum(self.instances.values())} instances "
             f"and {sum(sum(shapes.values()) for shapes in self.shapes.values())} shapes in {self.top}")

    def placement(self, instance):
        array = instance.cell_inst
        where = str(array.cplx_trans)
        if array.is_regular_array():
            where += f" {array.a} {array.b} {array.na} {array.nb}"
        return self.keys[array.cell_index], where


def digest(lines):
    return hashlib.sha256("\n".join(sorted(lines)).encode()).hexdigest()


def differences(start, changed):
    """Differing shapes per (layer, datatype)."""
    counts = Counter()
    numbers = set(start.layers.values()) | set(changed.layers.values())

    # Top cell shapes
    for number in numbers:
        old = start.shapes.get(number, Counter())
        new = changed.shapes.get(number, Counter())
        counts[number] += sum((old - new).values()) + sum((new - old).values())

    # Unmatched instances, layer by layer
    unmatched = (start.instances - changed.instances, changed.instances - start.instances)
    for number in numbers:
        sides = []
        for drawing, placements in zip((start, changed), unmatched):
            side = Counter()
            for (key, where), repeat in placements.items():
                layer_key = drawing.layer_keys[key].get(number)
                if layer_key:
                    side[layer_key, where] += repeat
            sides.append(side)
        old, new = sides
        for drawing, side, other in ((start, old, new), (changed, new, old)):
            for (layer_key, where), repeat in (side - other).items():
                counts[number] += drawing.drawn[layer_key] * drawing.sizes[where] * repeat
    return counts


# ------------------------------------------------------------------------------
# Mask list
# ------------------------------------------------------------------------------

def mask_list(start, changed, properties, layers, counts):
    width = max(len(name) for name, _ in layers) + 2
    lines = [
        RULE,
        f"Masks of {changed.top}  start {start.path}  changed {changed.path}",
        RULE,
        f"Kit layers from {properties}",
        *textwrap.wrap(f"Metal levels {' '.join(METAL_LEVELS)}; all other layers are base.", 80),
        COUNTING_RULE,
        "",
        f"{'layer':{width}}{'gds':10}{'level':7}{'differing':>10}  state",
    ]

    # Layer lines
    for name, number in layers:
        count = counts.get(number, 0)
        lines.append(f"{name:{width}}{f'{number[0]}/{number[1]}':10}{'base' if is_base(name) else 'metal':7}"
                     f"{count:10d}  {'changed' if count else 'same'}")

    # Summary
    differing = [name for name, number in layers if counts.get(number, 0)]
    base = [name for name in differing if is_base(name)]
    masks = list(dict.fromkeys(level(name) for name in differing if not is_base(name)))
    summary = f"summary  {len(differing)} of {len(layers)} layers differ"
    summary += f", {len(base)} of them base" if base else ", no base layer"
    summary += f"; metal masks changed: {' '.join(masks) if masks else 'none'}"
    lines += [THIN_RULE, summary]
    return lines, base


def compare(arguments):
    properties, layers = kit_layers(arguments.technology)
    note(f"{len(layers)} kit layers from {properties}")

    start = Drawing(arguments.start)
    changed = Drawing(arguments.changed)

    # Comparable pair
    if start.top != changed.top:
        raise Unusable(f"top cell {start.top} in the start, {changed.top} in the changed file")
    if abs(start.dbu - changed.dbu) > 1e-12:
        raise Unusable(f"database unit {start.dbu} um in the start, {changed.dbu} um in the changed file")

    named = {number for _, number in layers}
    for drawing in (start, changed):
        unnamed = sorted(set(drawing.layers.values()) - named)
        if unnamed:
            raise Unusable(f"{drawing.path} draws on layers the kit does not name: "
                           f"{' '.join(f'{layer}/{datatype}' for layer, datatype in unnamed)}")

    # Mask list and misses
    counts = differences(start, changed)
    lines, base = mask_list(start, changed, properties, layers, counts)
    temporary = arguments.out.with_name(arguments.out.name + ".part")
    temporary.write_text("\n".join(lines) + "\n")
    os.replace(temporary, arguments.out)
    note(f"wrote {arguments.out}")
    print(lines[-1])

    for name, number in layers:
        if counts.get(number) and is_base(name):
            print(f"MISS layer {name} ({number[0]}/{number[1]}): {counts[number]} differing shapes")
    return MISS if base else PASS


def work(arguments):
    try:
        code = compare(arguments)
    except (Unusable, RuntimeError, OSError) as error:
        print(f"ERROR masks: {error}", flush=True)
        code = 2
    sys.stdout.flush()
    sys.exit(code)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="List the masks that differ between two GDS files.")
    parser.add_argument("start", type=Path, help="GDS of the start revision")
    parser.add_argument("changed", type=Path, help="GDS of the changed revision")
    parser.add_argument("--out", type=Path, required=True, help="mask list to write")
    parser.add_argument("--technology", type=Path, default=TECHNOLOGY, help="kit KLayout technology file")
    parser.add_argument("--timeout", type=float, default=TIMEOUT, help="seconds before giving up")
    arguments = parser.parse_args()
    arguments.start = arguments.start.resolve()
    arguments.changed = arguments.changed.resolve()
    arguments.out = arguments.out.resolve()

    # A list from an earlier run must not outlive a run that stops
    temporary = arguments.out.with_name(arguments.out.name + ".part")
    try:
        arguments.out.unlink(missing_ok=True)
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
    except OSError as error:
        print(f"ERROR masks: {error}")
        return 2

    # Worker under a deadline
    worker = multiprocessing.get_context("fork").Process(target=work, args=(arguments,))
    worker.start()
    worker.join(arguments.timeout)
    code = {PASS: 0, MISS: 1}.get(worker.exitcode, 2)
    if worker.is_alive():
        worker.kill()
        worker.join()
        print(f"ERROR masks: no result within {arguments.timeout:g} s")
        code = 2
    temporary.unlink(missing_ok=True)
    if code == 2:
        arguments.out.unlink(missing_ok=True)
    return code


if __name__ == "__main__":
    sys.exit(main())
