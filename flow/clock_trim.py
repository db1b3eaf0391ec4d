"""Clock trim planner: the delay that each clock tree net needs in front of its driver so that
related sinks meet their skew bounds at both corners.

Reads the tree table (flow/clock_trim.tcl, trim_dump: each clock net, its parent and driver, and
each sink with its arrival at the slow and the fast corner) and the netlist table (trim_netlist:
each instance's signal pins and nets). Two sinks are related where a data path runs from one to
the other through combinational cells, and an SRAM clock pin is related to the registers that
drive its inputs and capture its read data through buffers alone, as the project's clock check
relates them. Each leaf net (the net that reaches a sink) gets a delay d >= 0, taken at the slow
corner; a pad's delay at the fast corner is d / ratio. The least delays that meet

    |(a_l + d_l) - (a_c + d_c)| <= bound    at both corners, for every related pair (l, c)

are found as longest paths over these difference constraints. A delay that all leaves below a net
share goes in front of that net's driver, so that one pad serves many leaves.

Pads of earlier rounds (instances named clock_trim_*) are first taken out of the tree on paper: each net
that a pad does not drive is a node, and the time from a chain's first pad to the next driver (or to
the sinks, for pads behind a net) is that slot's present delay. Delays are planned on the arrivals
without the pads, and a slot changes only where the plan differs from its present delay by more than
--keep. With --additive the tree is taken as it stands and pads only add to it.

Writes the plan, one line a slot: where (driver: in front of the net's driver; sinks: behind the net,
for its own sinks), net name, driver instance, delay asked for and present delay, in ns at the slow
corner. Prints the worst pairs before and as planned, and a score: the worst pair over its bound.
"""

import argparse
import collections
import re
import sys

PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv|dlygate\w*|dlyb)_")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
MACRO = re.compile(r"^RM_IHPSG13_")


def tcl_words(line):
    """Words of a Tcl list line: braced words lose their braces, backslashes stay as written."""
    words = []
    position = 0
    length = len(line)
    while position < length:
        if line[position].isspace():
            position += 1
            continue
        if line[position] == "{":
            depth = 1
            end = position + 1
            while depth:
                if line[end] == "{":
                    depth += 1
                elif line[end] == "}":
                    depth -= 1
                end += 1
            words.append(line[position + 1:end - 1])
            position = end
        else:
            end = position
            while end < length and not line[end].isspace():
                end += 1
            words.append(line[position:end])
            position = end
    return words


def read_tree(path):
    nets = {}
    sinks = {}
    for line in open(path):
        words = line.split()
        if words[0] == "net":
            name, parent, driver, master = words[1:5]
            nets[name] = {"parent": None if parent == "-" else parent, "driver": driver, "master": master,
                          "children": [], "sinks": [], "input": (float(words[7]), float(words[8]))}
        elif words[0] == "sink":
            net, pin, slow, fast = words[1], words[2], float(words[3]), float(words[4])
            sinks[pin] = (net, slow, fast)
            nets[net]["sinks"].append(pin)
        else:
            raise SystemExit(f"clock trim: unreadable tree line: {line.strip()}")
    for name, entry in nets.items():
        if entry["parent"] is not None:
            nets[entry["parent"]]["children"].append(name)
    if not sinks:
        raise SystemExit("clock trim: the tree table has no sink")
    return nets, sinks


def read_netlist(path):
    cells = []
    for line in open(path):
        words = tcl_words(line)
        if len(words) < 2 or (len(words) - 2) % 3:
            raise SystemExit(f"clock trim: unreadable netlist line: {line.strip()}")
        pins = [(words[i], words[i + 1], int(words[i + 2])) for i in range(2, len(words), 3)]
        cells.append((words[0], words[1], pins))
    if not cells:
        raise SystemExit("clock trim: the netlist table is empty")
    return cells


def pin_name(inst, pin):
    return f"{inst}/{pin}"


def relations(cells, sinks):
    """Related leaf pairs: {(launch leaf, capture leaf): kind}, kind 'data' or 'macro'."""
    leaf_of = {pin: entry[0] for pin, entry in sinks.items()}
    leaf_ids = {leaf: index for index, leaf in enumerate(sorted(set(leaf_of.values())))}
    leaf_names = {index: leaf for leaf, index in leaf_ids.items()}

    # The clock of a sink's pin: a macro's A_ pins belong to A_CLK and its B_ pins to B_CLK
    def sink_clock(inst, master, pin):
        if MACRO.match(master):
            clock = pin_name(inst, pin[0] + "_CLK")
        else:
            clock = pin_name(inst, "CLK")
        return clock if clock in leaf_of else None

    launches = collections.defaultdict(int)   # net -> bitset of launching leaves
    captures = []                              # (net, capture leaf)
    combinational = []
    driver_of = {}
    sink_insts = set()
    for inst, master, pins in cells:
        is_sink = any(pin_name(inst, pin) in leaf_of for pin, _, _ in pins)
        if not is_sink:
            outputs = [net for _, direction, net in pins if direction == "o"]
            if outputs:
                inputs = [net for _, direction, net in pins if direction == "i"]
                combinational.append((inst, master, inputs, outputs))
                for net in outputs:
                    driver_of[net] = len(combinational) - 1
            continue
        sink_insts.add(inst)
        for pin, direction, net in pins:
            if pin_name(inst, pin) in leaf_of:
                continue
            clock = sink_clock(inst, master, pin)
            if clock is None:
                continue
            leaf = leaf_ids[leaf_of[clock]]
            if direction == "o":
                launches[net] |= 1 << leaf
            else:
                captures.append((net, leaf, inst, pin))

    # Combinational cells in topological order
    loads = collections.defaultdict(list)
    pending = []
    for index, (_, _, inputs, _) in enumerate(combinational):
        count = 0
        for net in inputs:
            if net in driver_of:
                count += 1
                loads[net].append(index)
        pending.append(count)
    order = [index for index, count in enumerate(pending) if count == 0]
    position = 0
    while position < len(order):
        index = order[position]
        position += 1
        for net in combinational[index][3]:
            for load in loads.get(net, ()):
                pending[load] -= 1
                if pending[load] == 0:
                    order.append(load)
    if len(order) != len(combinational):
        raise SystemExit(f"clock trim: {len(combinational) - len(order)} cells on combinational loops")
    reach = dict(launches)
    for index in order:
        _, _, inputs, outputs = combinational[index]
        bits = 0
        for net in inputs:
            bits |= reach.get(net, 0)
        if bits:
            for net in outputs:
                reach[net] = reach.get(net, 0) | bits

    pairs = {}
    data_inputs = 0
    for net, capture, _, _ in captures:
        bits = reach.get(net, 0)
        if not bits:
            continue
        data_inputs += 1
        while bits:
            low = bits & -bits
            launch = low.bit_length() - 1
            bits ^= low
            if launch != capture:
                pairs.setdefault((launch, capture), "data")

    # SRAM clock pins against their own registers, through buffers alone (both ways)
    by_net_loads = collections.defaultdict(list)
    cell_of = {}
    for inst, master, pins in cells:
        cell_of[inst] = (master, pins)
        for pin, direction, net in pins:
            if direction == "i":
                by_net_loads[net].append((inst, pin))
    net_driver = {}
    for inst, master, pins in cells:
        for pin, direction, net in pins:
            if direction == "o":
                net_driver[net] = (inst, pin)

    def register_clock(inst):
        clock = pin_name(inst, "CLK")
        return clock if clock in leaf_of and not MACRO.match(cell_of[inst][0]) else None

    macro_pairs = 0
    for inst, (master, pins) in cell_of.items():
        if not MACRO.match(master):
            continue
        for port in "AB":
            clock = pin_name(inst, port + "_CLK")
            if clock not in leaf_of:
                continue
            own = leaf_ids[leaf_of[clock]]
            registers = set()
            for pin, direction, net in pins:
                if not pin.startswith(port + "_") or pin == port + "_CLK" or pin.startswith(port + "_BIST"):
                    continue
                if direction == "o":
                    queue = [net]
                    while queue:
                        current = queue.pop()
                        for load, load_pin in by_net_loads.get(current, ()):
                            load_master, load_pins = cell_of[load]
                            if PASS_THROUGH.match(load_master):
                                queue.extend(n for _, d, n in load_pins if d == "o")
                            elif register_clock(load):
                                registers.add(register_clock(load))
                else:
                    current = net
                    for _ in range(64):
                        if current not in net_driver:
                            break
                        driver, _ = net_driver[current]
                        driver_master, driver_pins = cell_of[driver]
                        if PASS_THROUGH.match(driver_master):
                            inputs = [n for _, d, n in driver_pins if d == "i"]
                            if len(inputs) != 1:
                                break
                            current = inputs[0]
                            continue
                        if register_clock(driver):
                            registers.add(register_clock(driver))
                        break
            if not registers:
                raise SystemExit(f"clock trim: no register found on the pins of {clock}")
            for register in registers:
                leaf = leaf_ids[leaf_of[register]]
                if leaf != own:
                    pairs[(leaf, own)] = "macro"
                    pairs[(own, leaf)] = "macro"
                    macro_pairs += 1
    return pairs, leaf_ids, leaf_names, data_inputs, macro_pairs


def solve(pairs, arrival, bounds, ratio, fixed_late=None):
    """Least delays d >= 0 (slow ns) with |a_i + d_i - a_j - d_j| <= bound at both corners."""
    leaves = len(arrival)
    # x_j >= x_i - w for each constraint x_i - x_j <= w
    edges = collections.defaultdict(list)
    for (i, j), kind in pairs.items():
        slow_bound, fast_bound = bounds[kind]
        for a, b in ((i, j), (j, i)):
            w_slow = slow_bound - (arrival[a][0] - arrival[b][0])
            w_fast = ratio * (fast_bound - (arrival[a][1] - arrival[b][1]))
            edges[a].append((b, min(w_slow, w_fast)))
    delay = [0.0] * leaves
    queue = collections.deque(range(leaves))
    queued = [True] * leaves
    visits = [0] * leaves
    while queue:
        i = queue.popleft()
        queued[i] = False
        visits[i] += 1
        if visits[i] > leaves + 1:
            return None
        for j, w in edges[i]:
            need = delay[i] - w
            if need > delay[j] + 1e-9:
                delay[j] = need
                if not queued[j]:
                    queue.append(j)
                    queued[j] = True
    return delay


def worst(pairs, arrival, delay, ratio):
    result = {}
    for (i, j), kind in pairs.items():
        slow = abs(arrival[i][0] + delay[i] - arrival[j][0] - delay[j])
        fast = abs(arrival[i][1] + delay[i] / ratio - arrival[j][1] - delay[j] / ratio)
        old = result.get(kind, (0.0, 0.0))
        result[kind] = (max(old[0], slow), max(old[1], fast))
    return result


def is_pad(nets, name):
    return nets[name]["driver"].startswith("clock_trim_")


def logical_tree(nets, sinks):
    """The tree without the pads of earlier rounds, and what those pads add.

    Each net that a pad does not drive is a node; its parent is the first such net above it, its
    slot delay the time from the first pad's input to its driver's input. Sinks behind a pad that
    drives sinks belong to the net in front of that pad, whose sinks slot adds the time from the
    first pad's input to the sinks. Returns nodes {name: parent, driver, children, sinks, driver
    slot delay (slow, fast), sinks slot delay} and each sink's arrival without the pads."""
    nodes = {}
    for name, entry in nets.items():
        if is_pad(nets, name):
            continue
        parent = entry["parent"]
        chain_top = None
        while parent is not None and is_pad(nets, parent):
            chain_top = parent
            parent = nets[parent]["parent"]
        if chain_top is None:
            slot = (0.0, 0.0)
        else:
            first = nets[chain_top]["input"]
            slot = (entry["input"][0] - first[0], entry["input"][1] - first[1])
        nodes[name] = {"parent": parent, "driver": entry["driver"], "children": [], "sinks": list(entry["sinks"]),
                       "slot": slot, "sinks_slot": (0.0, 0.0)}
    for name, entry in nets.items():
        if not is_pad(nets, name) or not entry["sinks"]:
            continue
        # Pads that drive sinks: back up to the node in front of them
        parent = entry["parent"]
        chain_top = name
        while parent is not None and is_pad(nets, parent):
            chain_top = parent
            parent = nets[parent]["parent"]
        first = nets[chain_top]["input"]
        node = nodes[parent]
        node["sinks"].extend(entry["sinks"])
        times = [sinks[pin] for pin in entry["sinks"]]
        slow = sum(t[1] for t in times) / len(times) - first[0]
        fast = sum(t[2] for t in times) / len(times) - first[1]
        node["sinks_slot"] = (slow, fast)
    for name, node in nodes.items():
        if node["parent"] is not None:
            nodes[node["parent"]]["children"].append(name)
    base = {}
    for name, node in nodes.items():
        added_slow = node["sinks_slot"][0]
        added_fast = node["sinks_slot"][1]
        current = name
        while current is not None:
            added_slow += nodes[current]["slot"][0]
            added_fast += nodes[current]["slot"][1]
            current = nodes[current]["parent"]
        for pin in node["sinks"]:
            _, slow, fast = sinks[pin]
            base[pin] = (name, slow - added_slow, fast - added_fast)
    return nodes, base


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("tree")
    parser.add_argument("netlist")
    parser.add_argument("plan")
    parser.add_argument("--related", type=float, nargs=2, default=(0.15, 0.15), metavar=("SLOW", "FAST"))
    parser.add_argument("--macro", type=float, nargs=2, default=(0.10, 0.10), metavar=("SLOW", "FAST"))
    parser.add_argument("--ratio", type=float, default=2.35, help="a pad's delay at the slow corner over the fast")
    parser.add_argument("--least", type=float, default=0.05, help="smallest delay worth a pad (slow ns)")
    parser.add_argument("--keep", type=float, default=0.02, help="pads that come this near what is asked stay (slow ns)")
    parser.add_argument("--additive", action="store_true",
                        help="plan on the tree as it stands, adding pads to those there are")
    args = parser.parse_args()

    nets, sinks = read_tree(args.tree)
    if args.additive:
        # The tree as it stands, pads and all: every net is a node, and delays only add
        nodes = {name: {"parent": entry["parent"], "driver": entry["driver"], "children": list(entry["children"]),
                        "sinks": list(entry["sinks"]), "slot": (0.0, 0.0), "sinks_slot": (0.0, 0.0)}
                 for name, entry in nets.items()}
        base = dict(sinks)
    else:
        nodes, base = logical_tree(nets, sinks)
    cells = read_netlist(args.netlist)
    pairs, leaf_ids, leaf_names, data_inputs, macro_pairs = relations(cells, base)

    def leaf_arrivals(times):
        grouped = collections.defaultdict(list)
        for pin, (name, slow, fast) in times.items():
            grouped[leaf_ids[name]].append((slow, fast))
        return [(max(t[0] for t in grouped[i]), max(t[1] for t in grouped[i])) for i in range(len(leaf_ids))]

    now = leaf_arrivals({pin: (base[pin][0], slow, fast) for pin, (_, slow, fast) in sinks.items()})
    arrival = leaf_arrivals(base)
    print(f"clock trim: {len(sinks)} sinks on {len(leaf_ids)} leaf nets, {data_inputs} data inputs, "
          f"{sum(1 for k in pairs.values() if k == 'data')} related leaf pairs, {macro_pairs} SRAM register pairs")
    zero = [0.0] * len(arrival)
    figures = worst(pairs, now, zero, args.ratio)
    for kind, (slow, fast) in sorted(figures.items()):
        print(f"clock trim: now, worst {kind} pair {slow * 1000:.0f} ps slow, {fast * 1000:.0f} ps fast")
    # The worst pair against our bounds (200 ps related, 150 ps SRAM): under 1 meets both at both corners
    score = max(max(figures["data"]) / 0.200, max(figures.get("macro", (0.0, 0.0))) / 0.150)
    print(f"clock trim: score {score:.4f}")
    for kind, (slow, fast) in sorted(worst(pairs, arrival, zero, args.ratio).items()):
        print(f"clock trim: without the pads, worst {kind} pair {slow * 1000:.0f} ps slow, {fast * 1000:.0f} ps fast")

    bounds = {"data": tuple(args.related), "macro": tuple(args.macro)}
    delay = solve(pairs, arrival, bounds, args.ratio)
    if delay is None:
        raise SystemExit(f"clock trim: no delays meet the bounds {bounds}")
    for kind, (slow, fast) in sorted(worst(pairs, arrival, delay, args.ratio).items()):
        print(f"clock trim: planned, worst {kind} pair {slow * 1000:.0f} ps slow, {fast * 1000:.0f} ps fast")

    # Shared delay goes up the tree: a node's delay is the least over its leaves, less its parent's
    below = {}

    def least_below(name):
        node = nodes[name]
        values = [least_below(child) for child in node["children"]]
        if name in leaf_ids:
            values.append(delay[leaf_ids[name]])
        below[name] = min(values) if values else float("inf")
        return below[name]

    roots = [name for name, node in nodes.items() if node["parent"] is None]
    sys.setrecursionlimit(10000)
    for root in roots:
        least_below(root)

    # Each slot's delay against what its pads give now; a node whose own sinks need more than the
    # nodes below it gets pads behind it for those sinks
    slots = []

    def place(name, given):
        node = nodes[name]
        if node["driver"] != "clk":
            own = below[name] - given
            if own < args.least:
                own = 0.0
            slots.append(("driver", name, node["driver"], own, node["slot"][0]))
            given += own
        if name in leaf_ids and (node["children"] or node["sinks_slot"][0] > 0):
            rest = delay[leaf_ids[name]] - given
            if rest < args.least:
                rest = 0.0
            slots.append(("sinks", name, node["driver"], rest, node["sinks_slot"][0]))
        for child in node["children"]:
            place(child, given)

    for root in roots:
        place(root, 0.0)
    plan = [slot for slot in slots if abs(slot[3] - slot[4]) > args.keep and (slot[3] > 0 or slot[4] > 0.005)]
    with open(args.plan, "w") as channel:
        for kind, name, driver, want, current in plan:
            channel.write(f"{kind} {name} {driver} {want:.4f} {current:.4f}\n")
    padded = sum(1 for d in delay if d >= args.least)
    held = sum(1 for slot in slots if slot[4] > 0.005 and slot not in plan)
    print(f"clock trim: {padded} of {len(delay)} leaves delayed; {len(plan)} slots to change "
          f"({sum(1 for p in plan if p[3] == 0)} to clear), {held} kept as they are")

if __name__ == "__main__":
    main()
