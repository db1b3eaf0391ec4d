#!/usr/bin/env python3
"""Clock network's share of the block's power at the workload peak.

Reads the per-instance power table that a sign-off run writes for its power check (power/instances.tsv:
internal, switching and leakage power of each instance on the workload's peak window, on the layout's
parasitics) and the layout's DEF. The clock network is every buffer, inverter, delay cell and clock gate
with a pin on a net that the DEF marks USE CLOCK: the tree from clk, the SRAMs' clock buffers and the
tree's pads. Their power holds the switching of the clock nets they drive, the sinks' clock pins'
capacitance included; the registers' and SRAMs' own internal power on the clock edge is not counted.

    clock_power.py INSTANCES.TSV LAYOUT.DEF
"""

import csv
import re
import sys

TREE_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate\w*|s?lgcp)_")


def clock_cells(def_path):
    masters = {}
    clock_members = set()
    section = None
    statement = ""
    with open(def_path) as channel:
        for line in channel:
            text = line.strip()
            if re.match(r"^COMPONENTS\s+\d+", text):
                section = "components"
                continue
            if re.match(r"^NETS\s+\d+", text):
                section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if section == "components" and words[:1] == ["-"]:
                masters[words[1]] = words[2]
            elif section == "nets" and words[:1] == ["-"] and "CLOCK" in words:
                use = [index for index, word in enumerate(words) if word == "+USE" or word == "USE"]
                if not any(index + 1 < len(words) and words[index + 1] == "CLOCK" for index in use):
                    continue
                for instance in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", " ".join(words)):
                    if instance != "PIN":
                        clock_members.add(instance)
    if not masters:
        raise SystemExit(f"clock_power: no COMPONENTS section read from {def_path}")
    if not clock_members:
        raise SystemExit(f"clock_power: no net marked USE CLOCK in {def_path}")
    return {name for name in clock_members if TREE_CELL.match(masters.get(name, ""))}, masters


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    cells, masters = clock_cells(sys.argv[2])
    if not cells:
        raise SystemExit("clock_power: no tree cell on the clock nets")
    total = 0.0
    clock = 0.0
    found = set()
    rows = 0
    with open(sys.argv[1]) as channel:
        reader = csv.DictReader(channel, delimiter="\t")
        missing = {"instance", "total_w"} - set(reader.fieldnames or ())
        if missing:
            raise SystemExit(f"clock_power: {sys.argv[1]} lacks the columns {sorted(missing)}")
        for row in reader:
            rows += 1
            power = float(row["total_w"])
            total += power
            # The table writes names without the DEF's escapes
            if row["instance"] in cells or row["instance"].replace("[", "\\[").replace("]", "\\]") in cells:
                clock += power
                found.add(row["instance"])
    if rows == 0 or total <= 0.0:
        raise SystemExit(f"clock_power: no power in {sys.argv[1]}")
    if len(found) != len(cells):
        raise SystemExit(f"clock_power: {len(cells) - len(found)} of {len(cells)} clock cells have no power figure")
    print(f"clock network: {len(cells)} cells, {clock * 1e3:.2f} mW of {total * 1e3:.2f} mW ({100.0 * clock / total:.1f}%)")


if __name__ == "__main__":
    main()
