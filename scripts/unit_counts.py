#!/usr/bin/env python3
"""Tabulate cell counts by unit from per-module cell reports at each COV_WIDTH."""
import re
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"sg13g2_(s?df|dll|dlh|sdf)")
UNIT_ORDER = ["tpe_kalman_lane", "tpe_scheduler", "tpe_meas_queue", "tpe_stream_out", "tpe_atan_lane",
              "tpe_router", "tpe_noise_unit", "tpe_stream_in", "tpe_config", "tpe_frame_ctrl",
              "tpe_sram_map", "tpe_sram_state", "tpe_sram_queue", "tpe_clock_gate", "tpe_reset_sync",
              "rubellite_tpe"]


def read_report(path):
    units = {}
    module = None
    for line in Path(path).read_text().splitlines():
        header = re.match(r"^=== (\S+) ===", line)
        if header:
            module = re.sub(r"(\$\d+|__\w+)$", "", header.group(1).lstrip("\\"))
            units.setdefault(module, [0, 0, 0.0])
            continue
        cell = re.match(r"^\s+(\d+)\s+([\d.]+)\s+(sg13g2_\w+|RM_\w+)$", line)
        if cell and module:
            count, name = int(cell.group(1)), cell.group(3)
            if name.startswith("RM_"):
                continue
            units[module][0] += count
            units[module][2] += float(cell.group(2))
            if SEQUENTIAL.match(name):
                units[module][1] += count
    if not units:
        sys.exit(f"{path}: no module found")
    return units


def main():
    folder = Path(sys.argv[1])
    widths = sorted(int(p.name[2:]) for p in folder.glob("cw*") if (p / "cells.txt").exists())
    if not widths:
        sys.exit(f"{folder}: no cw*/cells.txt")
    tables = {w: read_report(folder / f"cw{w}" / "cells.txt") for w in widths}
    # The top's section repeats the whole design, so top-level logic is the synthesis total less the units
    names = [u for u in UNIT_ORDER[:-1] if any(u in t for t in tables.values())]
    names += sorted({u for t in tables.values() for u in t} - set(names) - {"rubellite_tpe"})
    results = {}
    for w in widths:
        text = (folder / f"cw{w}" / "results.txt").read_text()
        found = re.search(r"^cells (\d+)$", text, re.M), re.search(r"^registers (\d+)$", text, re.M)
        if not all(found):
            sys.exit(f"cw{w}/results.txt: no cell or register count")
        results[w] = [int(found[0].group(1)), int(found[1].group(1))]
    print("unit," + ",".join(f"cells_cw{w},flops_cw{w}" for w in widths))
    totals = {w: [0, 0] for w in widths}
    for unit in names:
        row = [unit]
        for w in widths:
            cells, flops, _ = tables[w].get(unit, [0, 0, 0.0])
            totals[w][0] += cells
            totals[w][1] += flops
            row += [str(cells), str(flops)]
        print(",".join(row))
    print("top level," + ",".join(f"{results[w][0] - totals[w][0]},{results[w][1] - totals[w][1]}" for w in widths))
    print("total," + ",".join(f"{results[w][0]},{results[w][1]}" for w in widths))


if __name__ == "__main__":
    main()
