#!/usr/bin/env python3
"""Breaks a sign-off power run down by unit and by kind of cell.

Reads the power folder of a sign-off run (its per-instance table and its clock and sequential groups), the
activity that the power was computed with, and the routed netlist, and prints tables in reStructuredText.
Register power is split into a clock-pin share and a data share: a register whose Q does not move in the
window spends only clock-pin power, so the median of those registers of each cell, scaled to a clock in every
cycle, gives the clock-pin share.
"""

import argparse
import collections
import re
import statistics
import sys
from pathlib import Path

MIN_CLOCK_SHARE = 0.1


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_instances(path):
    rows = {}
    with open(path) as table:
        head = table.readline().rstrip("\n").split("\t")
        if head[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected head {head}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            rows[fields[0]] = (fields[1], float(fields[5]))
    return rows


def read_groups(path):
    groups = collections.defaultdict(set)
    for line in open(path):
        words = line.split()
        if len(words) == 3 and words[0] == "GROUP":
            groups[words[1]].add(words[2])
    if not groups["clock"] or not groups["sequential"]:
        fail(f"{path}: no clock or sequential group")
    return groups


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    pins = {}
    for number, line in enumerate(open(path), 1):
        if not line.startswith("set "):
            break
        found = ACTIVITY.match(line.strip())
        if not found:
            fail(f"{path}:{number}: unparsed line")
        name = found.group(1).replace("\\", "")
        pins[name] = (float(found.group(2)), float(found.group(3)))
    if not pins:
        fail(f"{path}: no activity")
    return pins


CELL = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\?\S+)\s*\(")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_netlist(path):
    """Returns cell, pins by instance, and driver by net, from a flat netlist of one module."""
    cells = {}
    drivers = {}
    text = open(path).read()
    for statement in text.split(";"):
        found = CELL.match(statement)
        if not found:
            continue
        instance = found.group(2).lstrip("\\")
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in PIN.findall(statement)}
        cells[instance] = (found.group(1), pins)
        for pin in ("X", "Y", "GCLK", "Q"):
            if pin in pins:
                drivers[pins[pin]] = instance
    if not cells:
        fail(f"{path}: no cells")
    return cells, drivers


def clock_source(net, cells, drivers):
    """Follows a clock net up through buffers and inverters to a clock gate or the clock port."""
    for _ in range(100):
        driver = drivers.get(net)
        if driver is None:
            return net
        cell, pins = cells[driver]
        if cell.startswith("sg13g2_slgcp"):
            return driver
        if re.match(r"sg13g2_(buf|inv|dlygate)", cell):
            net = pins["A"]
            continue
        fail(f"clock net {net} driven by {driver} ({cell})")
    fail(f"clock net {net}: no source within 100 stages")


def unit_of(instance):
    head = instance.split(".")[0]
    if head.startswith("u_"):
        return head
    return "top level"


def kind_of(instance, cell, groups):
    if cell.startswith("RM_"):
        return "macros"
    if instance in groups["clock"]:
        if cell.startswith("sg13g2_slgcp"):
            return "clock gates"
        if instance.startswith("clock_trim_"):
            return "trim pads"
        return "clock tree buffers"
    if instance in groups["sequential"]:
        return "registers"
    if cell.startswith(("sg13g2_fill", "sg13g2_decap")):
        return "fill and decap"
    return "logic"


def table(title, head, rows):
    widths = [max(len(str(row[i])) for row in [head] + rows) for i in range(len(head))]
    rule = "  ".join("=" * width for width in widths)
    print(f"\n{title}\n")
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(head, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(cell).rjust(width) if i else str(cell).ljust(width)
                        for i, (cell, width) in enumerate(zip(row, widths))))
    print(rule)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="a sign-off run's folder")
    parser.add_argument("--clock-mhz", type=float, default=120.0)
    arguments = parser.parse_args()

    power = arguments.run / "power"
    rows = read_instances(power / "instances.tsv")
    groups = read_groups(power / "clocks.log")
    activity = read_activity(arguments.run / "activity" / "activity.tcl")
    cells, drivers = read_netlist(arguments.run / "layout" / "final.v")
    clock_toggles = 2e6 * arguments.clock_mhz

    total = sum(power for _, power in rows.values())

    # registers: clock-pin share from those whose Q stands still
    still = collections.defaultdict(list)
    registers = {}
    for instance, (cell, watts) in rows.items():
        if instance not in groups["sequential"] or cell.startswith("RM_"):
            continue
        clock = activity.get(f"{instance}.CLK")
        output = activity.get(f"{instance}.Q")
        if clock is None or output is None:
            fail(f"{instance}: no activity on CLK or Q")
        registers[instance] = (cell, watts, clock[0], output[0])
        if output[0] == 0 and clock[0] >= MIN_CLOCK_SHARE * clock_toggles:
            still[cell].append(watts * clock_toggles / clock[0])
    clock_pin = {cell: statistics.median(values) for cell, values in still.items() if len(values) >= 10}

    by_kind = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    counts = collections.Counter()
    for instance, (cell, watts) in rows.items():
        kind = kind_of(instance, cell, groups)
        unit = unit_of(instance)
        if kind == "registers":
            cell_, _, clock_rate, _ = registers[instance]
            if cell_ not in clock_pin:
                fail(f"{instance}: no clock-pin estimate for {cell_}")
            pin_share = min(watts, clock_pin[cell_] * clock_rate / clock_toggles)
            by_kind["register clock pins"] += pin_share
            by_kind["register data"] += watts - pin_share
            by_unit[unit]["registers"] += watts
        else:
            by_kind[kind] += watts
            by_unit[unit][kind] += watts
        counts[kind] += 1

    kinds = ["macros", "clock tree buffers", "trim pads", "clock gates", "register clock pins",
             "register data", "logic", "fill and decap"]
    table("By kind", ["kind", "mW", "share"],
          [[kind, f"{by_kind[kind] * 1e3:.2f}", f"{by_kind[kind] / total:.1%}"] for kind in kinds]
          + [["total", f"{total * 1e3:.2f}", "100.0%"]])
    if abs(sum(by_kind.values()) - total) > 1e-9:
        fail("kinds do not add up to the total")

    # clock network: instances by clock source, so that gated subtrees show
    columns = ["macros", "registers", "clock tree buffers", "trim pads", "clock gates", "logic"]
    unit_rows = []
    for unit in sorted(by_unit, key=lambda name: -sum(by_unit[name].values())):
        unit_rows.append([unit] + [f"{by_unit[unit][column] * 1e3:.2f}" for column in columns]
                         + [f"{sum(by_unit[unit].values()) * 1e3:.2f}"])
    table("By unit (mW)", ["unit"] + columns + ["total"], unit_rows)

    # registers by unit: how many, how many behind a clock gate, and how many stand still
    gated = collections.Counter()
    idle = collections.Counter()
    number = collections.Counter()
    idle_power = collections.Counter()
    for instance, (cell, watts, clock_rate, output_rate) in registers.items():
        unit = unit_of(instance)
        number[unit] += 1
        source = clock_source(cells[instance][1]["CLK"], cells, drivers)
        if source != "clk":
            gated[unit] += 1
        if output_rate == 0:
            idle[unit] += 1
            idle_power[unit] += watts
    table("Registers by unit", ["unit", "registers", "behind a gate", "Q still", "mW of those still"],
          [[unit, number[unit], gated[unit], idle[unit], f"{idle_power[unit] * 1e3:.2f}"]
           for unit in sorted(number, key=lambda name: -number[name])])

    macro_rows = []
    for instance, (cell, watts) in sorted(rows.items()):
        if not cell.startswith("RM_"):
            continue
        row = [instance.split(".")[0], f"{watts * 1e3:.2f}"]
        for port in ("A", "B"):
            enable = activity.get(f"{instance}.{port}_MEN")
            if enable is None:
                row += ["-", "-"]
                continue
            write = activity[f"{instance}.{port}_WEN"]
            read = activity[f"{instance}.{port}_REN"]
            row += [f"{min(enable[1], read[1]):.3f}", f"{min(enable[1], write[1]):.3f}"]
        macro_rows.append(row)
    table("Macros: enabled share of cycles by port", ["macro", "mW", "A read", "A write", "B read", "B write"],
          macro_rows)


if __name__ == "__main__":
    main()
