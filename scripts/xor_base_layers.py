#!/usr/bin/env python3
"""Layout XOR of the layers that a metal-only ECO must leave alone.

Usage: xor_base_layers.py BEFORE.gds AFTER.gds [--top CELL] [--editable 8,19,10,...] [--threads N]
"""
import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

# Metal1 to Metal5 and Via1 to Via4, in every datatype (drawing, pin, fill), are the ECO's to change
EDITABLE = [8, 19, 10, 29, 30, 49, 50, 66, 67]


def layer_names():
    names = {}
    properties = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    if not os.path.isfile(properties):
        return names
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if name and source and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            names[(int(layer), int(datatype))] = name
    return names


def top_cell(layout, path, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"{path}: no cell {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{path}: {len(tops)} top cells, name one with --top")
    return tops[0]


def read(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"{path}: missing or empty")
    layout = kdb.Layout()
    layout.read(path)
    return layout


def difference(store, before_top, before_layer, after_top, after_layer):
    before_region = kdb.Region(before_top.begin_shapes_rec(before_layer), store)
    after_region = kdb.Region(after_top.begin_shapes_rec(after_layer), store)
    return before_region ^ after_region


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top")
    parser.add_argument("--editable", default=",".join(str(layer) for layer in EDITABLE),
                        help="GDS layer numbers that may change, comma separated")
    parser.add_argument("--threads", type=int, default=3)
    options = parser.parse_args()
    editable = {int(number) for number in options.editable.split(",") if number}

    before, after = read(options.before), read(options.after)
    if abs(before.dbu - after.dbu) > 1e-12:
        sys.exit(f"database units differ: {before.dbu} and {after.dbu}")
    before_top = top_cell(before, options.before, options.top)
    after_top = top_cell(after, options.after, options.top)

    layers = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    base = sorted(pair for pair in layers if pair[0] not in editable)
    if not base:
        sys.exit("no base layer in either file")

    names = layer_names()

    def label(pair):
        return f"{names.get(pair, '')} {pair[0]}/{pair[1]}".strip()

    # Hierarchical booleans: cells that both files place alike cancel without being flattened
    store = kdb.DeepShapeStore()
    store.threads = options.threads
    failed = []
    for layer, datatype in base:
        info = kdb.LayerInfo(layer, datatype)
        result = difference(store, before_top, before.layer(info), after_top, after.layer(info))
        if not result.is_empty():
            result.flatten()
            result.merge()
            area = result.area() * before.dbu ** 2
            box = result.bbox().to_dtype(before.dbu)
            failed.append(label((layer, datatype)))
            print(f"fail {label((layer, datatype))}: {result.count()} polygons, {area:.3f} um2, within {box}")

    skipped = sorted({pair for pair in layers if pair[0] in editable})
    print(f"editable, not compared: {', '.join(label(pair) for pair in skipped) or 'none'}")
    verdict = "FAIL" if failed else "pass"
    print(f"xor_base_layers: {verdict}, {len(failed)} of {len(base)} base layers differ"
          f"{' (' + ', '.join(failed) + ')' if failed else ''}, top cells {before_top.name} and {after_top.name}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
