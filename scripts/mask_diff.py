#!/usr/bin/env python3

import argparse
import hashlib
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers that a metal-only change may touch: the routing metals, their vias and the top metals
METAL = re.compile(r"^(Metal\d|Via\d|TopMetal\d|TopVia\d)$")


def layer_names(path):
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        source = properties.findtext("source")
        name = properties.findtext("name")
        match = re.match(r"^(\d+)/(\d+)", source or "")
        if match and name:
            names[(int(match.group(1)), int(match.group(2)))] = name
    if not names:
        sys.exit(f"mask diff: no layer names in {path}")
    return names


def load(path):
    layout = db.Layout()
    layout.read(path)
    cells = {cell.name: cell for cell in layout.each_cell()}
    layers = {(layout.get_info(index).layer, layout.get_info(index).datatype): index
              for index in layout.layer_indexes()}
    return layout, cells, layers


def shape_digest(cell, index):
    if index is None:
        return None, 0
    shapes = sorted(str(shape) for shape in cell.shapes(index).each())
    return hashlib.sha256("\n".join(shapes).encode()).hexdigest() if shapes else None, len(shapes)


def instances(layout, cell):
    placed = []
    for instance in cell.each_inst():
        placed.append(f"{layout.cell(instance.cell_index).name} {instance.cplx_trans} {instance.a} {instance.b} "
                      f"{instance.na} {instance.nb}")
    return sorted(placed)


def subtree_layers(layout, cell, layers):
    """The layers that hold shapes in a cell or anywhere below it"""
    found = set()
    for index in [cell.cell_index()] + list(cell.called_cells()):
        below = layout.cell(index)
        for key, layer in layers.items():
            if not below.shapes(layer).is_empty():
                found.add(key)
    return found


def main():
    parser = argparse.ArgumentParser(description="layers whose shapes differ between two GDS files")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--layers", required=True, help="the kit's layer properties, for the layers' names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = layer_names(args.layers)
    before, before_cells, before_layers = load(args.before)
    after, after_cells, after_layers = load(args.after)
    if before.dbu != after.dbu:
        sys.exit(f"mask diff: database units differ ({before.dbu} and {after.dbu})")

    differs = {}

    # Placements: a cell placed, removed or moved changes every layer that it holds
    for name in sorted(set(before_cells) | set(after_cells)):
        old = instances(before, before_cells[name]) if name in before_cells else []
        new = instances(after, after_cells[name]) if name in after_cells else []
        if old == new:
            continue
        changed = set(old) ^ set(new)
        for entry in changed:
            child = entry.split(" ", 1)[0]
            for layout, cells, layers in ((before, before_cells, before_layers), (after, after_cells, after_layers)):
                if child in cells:
                    for key in subtree_layers(layout, cells[child], layers):
                        differs.setdefault(key, set()).add(f"placements in {name}")

    # Shapes of each cell on each layer
    counts = {}
    for key in sorted(set(before_layers) | set(after_layers)):
        total = [0, 0]
        for name in sorted(set(before_cells) | set(after_cells)):
            old, old_count = shape_digest(before_cells[name], before_layers.get(key)) if name in before_cells else (None, 0)
            new, new_count = shape_digest(after_cells[name], after_layers.get(key)) if name in after_cells else (None, 0)
            total[0] += old_count
            total[1] += new_count
            if old != new:
                differs.setdefault(key, set()).add(f"shapes of {name}")
        counts[key] = total

    base_changed = []
    with open(args.out, "w") as report:
        report.write(f"before {args.before}\nafter {args.after}\n\n")
        report.write(f"{'layer':<24} {'gds':>7} {'cell shapes before':>19} {'after':>7}  outcome\n")
        for key in sorted(counts):
            name = names.get(key, "unnamed")
            kind = "metal" if METAL.match(name.split(".")[0]) else "base"
            outcome = "unchanged"
            if key in differs:
                outcome = f"differs ({kind}): " + ", ".join(sorted(differs[key]))
                if kind == "base":
                    base_changed.append(name)
            report.write(f"{name:<24} {key[0]:>3}/{key[1]:<3} {counts[key][0]:>19} {counts[key][1]:>7}  {outcome}\n")
        masks = {}
        for key in differs:
            masks.setdefault(names.get(key, f"{key[0]}/{key[1]}").split(".")[0], key[0])
        masks = sorted(masks, key=masks.get)
        report.write(f"\nmasks with changed shapes: {', '.join(masks) if masks else 'none'}\n")
        report.write(f"base layers with changed shapes: {', '.join(base_changed) if base_changed else 'none'}\n")

    print(f"mask diff: masks with changed shapes: {', '.join(masks) if masks else 'none'}")
    if base_changed:
        print(f"mask diff: base layers changed: {', '.join(base_changed)}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
