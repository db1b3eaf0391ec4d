#!/usr/bin/env python3
"""Compare two SPEF files of one layout net by net: python3 scripts/compare_spef.py OURS THEIRS

Every net must be in both, and each net's total capacitance and the sum of its resistances must agree
within 0.1% (or 0.01 fF and 0.01 ohm, for nets that small). Capacitance is taken in the file's C_UNIT
and resistance in its R_UNIT, so a corner's factor given in the header and one given on each value
compare equal. Exits 1 on any difference, and on a file that cannot be read."""

import sys

RELATIVE = 1e-3
ABSOLUTE_FF = 0.01
ABSOLUTE_OHM = 0.01

UNITS = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}


def load(path):
    """{net: [capacitance in fF, resistance in ohm]} with names through the file's name map"""
    c_unit = r_unit = None
    names = {}
    nets = {}
    current = None
    section = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                c_unit = float(fields[1]) * UNITS[fields[2].upper()]
            elif key == "*R_UNIT":
                r_unit = float(fields[1]) * UNITS[fields[2].upper()]
            elif section == "names" and key.startswith("*") and key[1:].isdigit() and len(fields) == 2:
                names[key] = fields[1]
            elif key == "*NAME_MAP":
                section = "names"
            elif key == "*D_NET":
                if c_unit is None or r_unit is None:
                    raise SystemExit(f"{path}:{number}: a net before C_UNIT and R_UNIT")
                current = names.get(fields[1], fields[1])
                if current in nets:
                    raise SystemExit(f"{path}:{number}: net {current} twice")
                nets[current] = [float(fields[2]) * c_unit, 0.0]
                section = None
            elif key == "*RES":
                section = "res"
            elif key in ("*CAP", "*CONN"):
                section = key
            elif key == "*END":
                section = None
                current = None
            elif section == "res":
                if len(fields) != 4:
                    raise SystemExit(f"{path}:{number}: unreadable resistor: {line.strip()}")
                nets[current][1] += float(fields[3]) * r_unit
    if not nets:
        raise SystemExit(f"{path}: no net")
    return nets


def differs(ours, theirs, absolute):
    return abs(ours - theirs) > max(absolute, RELATIVE * abs(theirs))


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    ours, theirs = load(sys.argv[1]), load(sys.argv[2])
    problems = []
    only_ours = sorted(set(ours) - set(theirs))
    only_theirs = sorted(set(theirs) - set(ours))
    if only_ours:
        problems.append(f"{len(only_ours)} nets only in {sys.argv[1]}, first {only_ours[0]}")
    if only_theirs:
        problems.append(f"{len(only_theirs)} nets only in {sys.argv[2]}, first {only_theirs[0]}")
    worst = {"capacitance": (0.0, ""), "resistance": (0.0, "")}
    bad = {"capacitance": 0, "resistance": 0}
    for net in set(ours) & set(theirs):
        for index, figure, absolute in ((0, "capacitance", ABSOLUTE_FF), (1, "resistance", ABSOLUTE_OHM)):
            a, b = ours[net][index], theirs[net][index]
            gap = abs(a - b) / max(abs(b), 1e-12)
            if gap > worst[figure][0]:
                worst[figure] = (gap, net)
            if differs(a, b, absolute):
                bad[figure] += 1
    for figure in bad:
        if bad[figure]:
            problems.append(f"{bad[figure]} nets differ in {figure}, worst {worst[figure][1]} by "
                            f"{100 * worst[figure][0]:.2f}%")
    total_ours = sum(value[0] for value in ours.values())
    total_theirs = sum(value[0] for value in theirs.values())
    print(f"{len(ours)} and {len(theirs)} nets; total capacitance {total_ours / 1e3:.3f} and "
          f"{total_theirs / 1e3:.3f} pF; largest relative difference: capacitance "
          f"{worst['capacitance'][0]:.1e}, resistance {worst['resistance'][0]:.1e}")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"compare_spef: FAIL, {sys.argv[1]} differs from {sys.argv[2]}")
        sys.exit(1)
    print(f"compare_spef: pass, {sys.argv[1]} equals {sys.argv[2]} within 0.1% on every net")


if __name__ == "__main__":
    main()
