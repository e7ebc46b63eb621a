#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys
import types

CORE_HZ = 1.2e8
CLOCK_HZ = {"clk_core": CORE_HZ, "clk_ctrl": 5e7}
TOLERANCE = 0.001
HELD_DENSITY = 0.001
CLOCK_PORTS = ("clk_core", "clk_ctrl")
TEST_ENTRY_GATE = "mbist_bm_clock_gate.u_cell"

CELL_CLASSES = [
    (re.compile(r"RM_IHPSG13_1P_\w+$"), "sram"),
    (re.compile(r"sg13g2_s?dfrbpq?_\d+$"), "flop"),
    (re.compile(r"sg13g2_slgcp_\d+$"), "gate"),
    (re.compile(r"sg13g2_(fill_\d+|decap_\d+|antennanp)$"), "filler"),
    (re.compile(r"sg13g2_tie(hi|lo)$"), "tie"),
    (re.compile(r"sg13g2_(buf|inv|dlygate4sd[123]|and[234]|or[234]|nand[234]b?|"
                r"nor[234]b?|xor2|xnor2|a21o|a21oi|a22oi|a221oi|o21ai|mux[24])_\d+$"),
     "logic"),
]
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}
CLOCK_PINS = {"CLK", "A_CLK", "A_BIST_CLK"}

GROUPS = ("sequential", "clock network", "combinational", "SRAM macros", "leakage")

# busy registers per unit
BUSY_SIGNALS = {
    "u_row_fft": [("u_row_fft.u_clock_gate.u_cell.GATE", "clock gate enabled")],
    "u_col_fft": [("u_col_fft.u_clock_gate.u_cell.GATE", "clock gate enabled")],
    "u_transpose": [("read_busy", "column read under way")],
    "u_multiplier": [("u_multiplier.read_active", "product pass under way"),
                     ("u_multiplier.storing", "template spectrum being stored")],
    "u_normalizer": [("u_normalizer.active", "tile being normalized")],
    "u_picker": [("picker_busy", "picker busy")],
    "u_tile_loader": [("u_tile_loader.shift_valid", "tile beat in shifter")],
    "u_template_loader": [("u_template_loader.active", "template being loaded")],
    "u_splitter": [("split_active", "split under way")],
    "u_result_port": [("u_result_port.entry_valid", "result entry waiting")],
    "u_sequencer": [("u_sequencer.in_flight[0]", "tiles in flight, bit 0"),
                    ("u_sequencer.in_flight[1]", "tiles in flight, bit 1")],
    "u_control_regs": [("reg_ack", "register access acknowledged")],
    "u_bist_port": [("u_bist_port.state[0]", "test state, bit 0"),
                    ("u_bist_port.state[1]", "test state, bit 1")],
}


def fail(message):
    print(f"power_breakdown: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def cell_class(cell):
    for pattern, name in CELL_CLASSES:
        if pattern.match(cell):
            return name
    fail(f"unknown cell class {cell}")


def net_name(token):
    token = token.strip()
    if not token or "'" in token:
        return None
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def stem(register):
    name = register.split("$")[0]
    return re.sub(r"\[\d+\]$", "", name)


def bit_name(register):
    return register.split("$")[0]


# netlist

def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]
    instances = {}
    statement = re.compile(r"\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)\s*(?:,|$)", re.S)
    for chunk in body.split(";"):
        chunk = chunk.strip()
        if not chunk or chunk.split(None, 1)[0] in ("input", "output", "wire", "assign",
                                                     "endmodule", "inout"):
            continue
        match = statement.match(chunk)
        if not match:
            fail(f"unparsed netlist statement: {chunk[:80]}")
        cell, name, pins_text = match.groups()
        pins = {}
        for pin, value in connection.findall(pins_text):
            if value.startswith("{"):
                bits = value[1:-1].split(",")
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = net_name(bit)
            else:
                pins[pin] = net_name(value)
        instances[net_name(name)] = (cell, pins)
    if not instances:
        fail(f"no instances in {path}")
    return instances


def base_pin(pin):
    return pin.split("[")[0]


# signoff output

def read_report(folder):
    with open(os.path.join(folder, "report.json")) as handle:
        figures = json.load(handle)["figures"]
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw",
                "combinational_power_mw", "macro_power_mw", "leakage_power_mw"):
        if key not in figures:
            fail(f"report.json has no figure {key}")
    return figures


def read_power(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not line.endswith("\n"):
                fail(f"{path}:{number}: truncated line")
            try:
                internal, switching, leakage, total = map(float, fields[2:])
            except ValueError:
                fail(f"{path}:{number}: not a number")
            if abs(internal + switching + leakage - total) > 1e-6 * max(total, 1e-9):
                fail(f"{path}:{number}: total is not the sum of its parts")
            table[fields[0]] = (fields[1], internal + switching, leakage, internal)
    return table


def read_activity(folder):
    path = os.path.join(folder, "activity", "activity.tcl")
    activity = {}
    line_pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = line_pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity in {path}")
    return activity


# tables

def rst_table(header, rows):
    cells = [[str(value) for value in header]] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def breakdown(folder, netlist):
    figures = read_report(folder)
    power = read_power(folder)
    activity = read_activity(folder)
    instances = read_netlist(netlist)

    # every instance has a power line
    missing = [name for name in instances if name not in power]
    if missing:
        fail(f"instances.tsv lacks {len(missing)} netlist instances (first {missing[0]}), "
             "the file is truncated or belongs to another netlist")
    kinds = {}
    for name, (cell, pins) in instances.items():
        kinds[name] = cell_class(cell)
        if power[name][0] != cell:
            fail(f"{name} is {cell} in the netlist but {power[name][0]} in instances.tsv")

    # the Verilog leaves out the filler cells that the database holds
    for name, (cell, dynamic, leakage, internal) in power.items():
        if name not in instances:
            if cell_class(cell) != "filler" or dynamic + leakage > 0:
                fail(f"instances.tsv has {name} ({cell}), which the netlist lacks")
            kinds[name] = "filler"
            instances[name] = (cell, {})

    def instance_power(name):
        return power[name][1] + power[name][2]

    def pin_activity(key):
        if key not in activity:
            fail(f"no activity annotated on {key}")
        return activity[key]

    # connectivity
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net is None:
                continue
            if base_pin(pin) in OUTPUT_PINS:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    def output_nets(name):
        return [net for pin, net in instances[name][1].items()
                if net is not None and base_pin(pin) in OUTPUT_PINS]

    def input_nets(name):
        return [net for pin, net in instances[name][1].items()
                if net is not None and base_pin(pin) not in OUTPUT_PINS]

    # units
    def unit_of(name):
        if name.startswith("u_") and "." in name:
            return name.split(".")[0]
        return "top"

    # clock network
    clock_cells = set()
    clock_parent = {}
    clock_sinks = collections.defaultdict(list)
    stack = [(port, port) for port in CLOCK_PORTS]
    while stack:
        net, parent = stack.pop()
        for name, pin in loads.get(net, []):
            kind = kinds[name]
            if kind == "filler":
                continue
            if kind in ("flop", "sram") and pin in CLOCK_PINS:
                if name not in clock_sinks[parent]:
                    clock_sinks[parent].append(name)
            elif kind == "logic" or (kind == "gate" and pin == "CLK"):
                if name in clock_cells:
                    continue
                clock_cells.add(name)
                clock_parent[name] = parent
                for out in output_nets(name):
                    stack.append((out, name))
            else:
                fail(f"clock net {net} reaches {name} pin {pin}")
    children = collections.defaultdict(list)
    for name, parent in clock_parent.items():
        children[parent].append(name)

    subtree_units = {}

    def count_subtree(node):
        order = [node]
        index = 0
        while index < len(order):
            order.extend(children.get(order[index], []))
            index += 1
        for item in reversed(order):
            counts = collections.Counter(unit_of(sink) for sink in clock_sinks.get(item, []))
            for child in children.get(item, []):
                counts.update(subtree_units[child])
            subtree_units[item] = counts

    for port in CLOCK_PORTS:
        count_subtree(port)

    # tool groups
    tool_groups = collections.Counter()
    for name, kind in kinds.items():
        dynamic, leakage = power[name][1], power[name][2]
        if kind == "sram":
            group = "macro"
        elif name in clock_cells:
            group = "clock"
        elif kind in ("flop", "gate"):
            group = "sequential"
        else:
            group = "combinational"
        tool_groups[group] += dynamic + leakage
    for group in ("clock", "sequential", "combinational", "macro"):
        tool = figures[f"{group}_power_mw"]
        ours = tool_groups[group] * 1e3
        if abs(ours - tool) > TOLERANCE * figures["power_mw"]:
            fail(f"{group} group is {ours:.3f} mW here against the tool's {tool:.3f} mW")

    # attribution of flat combinational cells
    logic_cells = [name for name, kind in kinds.items()
                   if kind in ("logic", "tie") and name not in clock_cells]
    logic_set = set(logic_cells)
    anchored = {name for name, kind in kinds.items() if kind in ("flop", "sram", "gate")}

    def fanout(name):
        sinks = collections.Counter()
        successors = []
        for net in output_nets(name):
            for load, pin in loads.get(net, []):
                if load in anchored:
                    sinks[unit_of(load)] += 1
                elif load in logic_set:
                    successors.append(load)
        return sinks, successors

    def fanin(name):
        sources = collections.Counter()
        predecessors = []
        for net in input_nets(name):
            source = driver.get(net)
            if source is None:
                continue
            if source[0] in anchored:
                sources[unit_of(source[0])] += 1
            elif source[0] in logic_set:
                predecessors.append(source[0])
        return sources, predecessors

    def nearest(edges):
        # reverse topological sweep, keeping the units at the smallest depth
        links = {name: edges(name) for name in logic_cells}
        users = collections.defaultdict(list)
        pending = {}
        for name, (direct, following) in links.items():
            pending[name] = len(following)
            for item in following:
                users[item].append(name)
        ready = [name for name, count in pending.items() if count == 0]
        result = {}
        while ready:
            name = ready.pop()
            direct, following = links[name]
            if direct:
                total = sum(direct.values())
                result[name] = (0, {unit: count / total for unit, count in direct.items()})
            else:
                known = [result[item] for item in following if result.get(item)]
                if known:
                    depth = min(item[0] for item in known)
                    share = collections.Counter()
                    closest = [item[1] for item in known if item[0] == depth]
                    for item in closest:
                        for unit, value in item.items():
                            share[unit] += value / len(closest)
                    result[name] = (depth + 1, dict(share))
                else:
                    result[name] = None
            for user in users[name]:
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(result) != len(logic_cells):
            fail("combinational loop in the netlist")
        return result

    forward = nearest(fanout)
    backward = nearest(fanin)
    logic_share = {}
    attribution_rule = collections.Counter()
    for name in logic_cells:
        if unit_of(name) != "top":
            logic_share[name] = {unit_of(name): 1.0}
            attribution_rule["name"] += 1
        elif forward[name]:
            logic_share[name] = forward[name][1]
            attribution_rule["fan-out"] += 1
        elif backward[name]:
            logic_share[name] = backward[name][1]
            attribution_rule["fan-in"] += 1
        else:
            logic_share[name] = {"top": 1.0}
            attribution_rule["top"] += 1

    # unit by group
    table = collections.defaultdict(collections.Counter)
    for name, kind in kinds.items():
        dynamic, leakage = power[name][1], power[name][2]
        if name in clock_cells:
            counts = subtree_units[name]
            total = sum(counts.values())
            share = {unit: count / total for unit, count in counts.items()} if total else {"top": 1.0}
            group = "clock network"
        elif kind == "sram":
            share, group = {unit_of(name): 1.0}, "SRAM macros"
        elif kind in ("flop", "gate"):
            share, group = {unit_of(name): 1.0}, "sequential"
        elif kind == "filler":
            share, group = {"top": 1.0}, "combinational"
        else:
            share, group = logic_share[name], "combinational"
        for unit, value in share.items():
            table[unit][group] += dynamic * value
            table[unit]["leakage"] += leakage * value

    grand = sum(sum(row.values()) for row in table.values())
    if abs(grand * 1e3 - figures["power_mw"]) > TOLERANCE * figures["power_mw"]:
        fail(f"units add up to {grand * 1e3:.3f} mW against the tool's {figures['power_mw']:.3f} mW")

    output = []
    rows = []
    for unit in sorted(table, key=lambda item: -sum(table[item].values())):
        row = table[unit]
        rows.append([unit] + [mw(row[group]) for group in GROUPS] + [mw(sum(row.values()))])
    column_totals = [sum(table[unit][group] for unit in table) for group in GROUPS]
    rows.append(["total"] + [mw(value) for value in column_totals] + [mw(grand)])
    output.append(rst_table(["Unit"] + list(GROUPS) + ["total"], rows))
    output.append(f"Tool total {figures['power_mw']:.3f} mW, units {grand * 1e3:.3f} mW. "
                  "Flat combinational cells attributed by " +
                  ", ".join(f"{rule} {count}" for rule, count in sorted(attribution_rule.items())) + ".")

    # clock trees and branches
    gates = sorted(name for name in clock_cells if kinds[name] == "gate")

    def subtree(node):
        # a gated tree is a tree of its own, so stop at the gate
        order = [node]
        index = 0
        while index < len(order):
            order.extend(child for child in children.get(order[index], []) if child not in gates)
            index += 1
        cells = [item for item in order if item in clock_cells]
        sinks = collections.Counter(unit_of(sink) for item in order for sink in clock_sinks.get(item, []))
        return cells, sum(instance_power(item) for item in cells), sinks

    def units_text(sinks):
        text = ", ".join(f"{unit} {count}" for unit, count in sinks.most_common(3))
        if len(sinks) > 3:
            text += f", {len(sinks) - 3} more"
        return text

    branches = []
    tree_rows = []
    for root in list(CLOCK_PORTS) + gates:
        # split the heaviest node until the tree has eight branches
        frontier = [node for node in children.get(root, []) if node not in gates]
        while len(frontier) < 8:
            splittable = [node for node in frontier
                          if [child for child in children.get(node, []) if child not in gates]]
            if not splittable:
                break
            heaviest = max(splittable, key=lambda node: sum(subtree(node)[2].values()))
            frontier.remove(heaviest)
            frontier.extend(child for child in children[heaviest] if child not in gates)
        cells, watts, sinks = subtree(root)
        rate = pin_activity(f"{root}.GCLK" if root in gates else root)[0]
        port = root
        while port in clock_parent:
            port = clock_parent[port]
        tree_rows.append([root, len(cells), mw(watts), sum(sinks.values()), len(frontier),
                          f"{rate / (2 * CLOCK_HZ[port]):.3f}" if root != "clk_ctrl" else "1.000"])
        for node in frontier:
            branches.append((root, node) + subtree(node))
    rows = [[root, node, len(cells), mw(watts), sum(sinks.values()), units_text(sinks)]
            for root, node, cells, watts, sinks in sorted(branches, key=lambda item: -item[3])[:10]]
    rows.append(["all branches", "", sum(len(item[2]) for item in branches),
                 mw(sum(item[3] for item in branches)), sum(sum(item[4].values()) for item in branches), ""])
    output.append(rst_table(["Tree", "Branch", "Cells", "mW", "Sinks", "Units below"], rows))
    tree_rows.append(["total", len(clock_cells), mw(sum(instance_power(item) for item in clock_cells)),
                      sum(len(item) for item in clock_sinks.values()), len(branches), ""])
    output.append(rst_table(["Tree", "Cells", "mW", "Sinks", "Branches", "Clock duty"], tree_rows))

    by_size = collections.defaultdict(lambda: [0, 0.0, 0.0, 0])
    for name in clock_cells:
        key = ("leaf" if clock_sinks.get(name) else "trunk", instances[name][0])
        by_size[key][0] += 1
        by_size[key][1] += instance_power(name)
        by_size[key][2] += power[name][3]
        by_size[key][3] += len(clock_sinks.get(name, []))
    rows = [[level, size, count, mw(total), mw(internal), f"{sinks / count:.1f}" if sinks else ""]
            for (level, size), (count, total, internal, sinks)
            in sorted(by_size.items(), key=lambda item: -item[1][1])]
    output.append(rst_table(["Level", "Cell", "Count", "mW", "Internal mW", "Sinks per cell"], rows))

    # clock share of each sink
    sink_clock = collections.Counter()
    for name in clock_cells:
        counts = subtree_units[name]
        total = sum(counts.values())
        if not total:
            continue
        stack = [name]
        watts = instance_power(name)
        while stack:
            node = stack.pop()
            for sink in clock_sinks.get(node, []):
                sink_clock[sink] += watts / total
            stack.extend(children.get(node, []))

    # register banks
    def recirculates(name):
        cell, pins = instances[name]
        q_net, d_net = pins.get("Q"), pins.get("D")
        frontier = [d_net]
        for depth in range(3):
            following = []
            for net in frontier:
                source = driver.get(net)
                if source is None or source[0] not in logic_set:
                    continue
                inputs = input_nets(source[0])
                if q_net in inputs:
                    return True
                following.extend(inputs)
            frontier = following
        return False

    banks = collections.defaultdict(lambda: {"flops": 0, "watts": 0.0, "clock": 0.0,
                                             "toggles": 0.0, "enable": 0})
    unit_flops = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    unit_held = collections.defaultdict(lambda: [0, 0.0, 0.0, 0])
    for name, kind in kinds.items():
        if kind != "flop":
            continue
        bank = banks[stem(name)]
        bank["flops"] += 1
        bank["watts"] += instance_power(name)
        bank["clock"] += sink_clock[name]
        bank["toggles"] += pin_activity(f"{name}.Q")[0]
        enable = recirculates(name)
        bank["enable"] += enable
        totals = unit_flops[unit_of(name)]
        totals[0 if enable else 1] += 1
        totals[2 if enable else 3] += instance_power(name)
        if pin_activity(f"{name}.Q")[0] < HELD_DENSITY * CORE_HZ:
            held = unit_held[unit_of(name)]
            held[0] += 1
            held[1] += instance_power(name)
            held[2] += sink_clock[name]
            held[3] += not enable
    rows = []
    for name, bank in sorted(banks.items(), key=lambda item: -item[1]["watts"])[:40]:
        kind = "enable" if bank["enable"] * 2 > bank["flops"] else "plain"
        if 0 < bank["enable"] < bank["flops"]:
            kind += f" ({bank['enable']} of {bank['flops']})"
        rows.append([name, unit_of(name), bank["flops"], mw(bank["watts"]), mw(bank["clock"]),
                     f"{bank['toggles'] / bank['flops'] / CORE_HZ:.4f}", kind])
    output.append(rst_table(["Bank", "Unit", "Flops", "mW", "Clock tree mW", "Q toggles/cycle", "Kind"],
                            rows))
    rows = []
    for unit in sorted(unit_flops, key=lambda item: -sum(unit_flops[item][2:])):
        enable, plain, enable_watts, plain_watts = unit_flops[unit]
        rows.append([unit, enable, mw(enable_watts), plain, mw(plain_watts)])
    rows.append(["total", sum(item[0] for item in unit_flops.values()),
                 mw(sum(item[2] for item in unit_flops.values())),
                 sum(item[1] for item in unit_flops.values()),
                 mw(sum(item[3] for item in unit_flops.values()))])
    output.append(rst_table(["Unit", "Enable flops", "mW", "Plain flops", "mW"], rows))
    rows = []
    for unit in sorted(unit_held, key=lambda item: -sum(unit_held[item][1:3])):
        count, watts, clock, plain = unit_held[unit]
        rows.append([unit, count, plain, mw(watts), mw(clock)])
    rows.append(["total", sum(item[0] for item in unit_held.values()),
                 sum(item[3] for item in unit_held.values()),
                 mw(sum(item[1] for item in unit_held.values())),
                 mw(sum(item[2] for item in unit_held.values()))])
    output.append(rst_table(["Unit", "Held flops", "of them plain", "Flop mW", "Clock tree mW"], rows))

    # unit activity
    bits = {bit_name(name): name for name, kind in kinds.items() if kind == "flop"}
    rows = []
    for unit in sorted(table):
        toggles = [pin_activity(f"{name}.Q")[0]
                   for name, kind in kinds.items() if kind == "flop" and unit_of(name) == unit]
        density = sum(toggles) / len(toggles) / CORE_HZ if toggles else 0.0
        for signal, meaning in BUSY_SIGNALS.get(unit, [("", "")]):
            if not signal:
                rows.append([unit, "none chosen", "", "", f"{density:.4f}"])
                continue
            if signal.endswith(".GATE"):
                key = signal
            elif signal in bits:
                key = f"{bits[signal]}.Q"
            else:
                fail(f"no register {signal} in the netlist")
            if key not in activity:
                fail(f"no activity for {key}")
            rate, probability = activity[key]
            rows.append([unit, f"{signal} ({meaning})", f"{probability:.4f}",
                         f"{rate / CORE_HZ:.5f}", f"{density:.4f}"])
    output.append(rst_table(["Unit", "Signal", "Probability", "Toggles/cycle", "Unit Q toggles/cycle"],
                            rows))

    # SRAM accesses
    rows = []
    for name in sorted(item for item, kind in kinds.items() if kind == "sram"):
        pins = instances[name][1]
        unused = sum(1 for pin, net in pins.items()
                     if base_pin(pin) == "A_DOUT" and (net is None or not loads.get(net)))
        width = sum(1 for pin in pins if base_pin(pin) == "A_DOUT")
        row = [name, instances[name][0].replace("RM_IHPSG13_1P_", "").replace("_c2_bm_bist", ""),
               mw(instance_power(name))]
        for pin in ("A_MEN", "A_REN", "A_WEN"):
            key = f"{name}.{pin}"
            if key not in activity:
                fail(f"no activity for {key}")
            rate, probability = activity[key]
            row += [f"{probability:.4f}", f"{rate / 1e6:.2f}"]
        row.append(f"{unused} of {width}")
        rows.append(row)
    output.append(rst_table(["SRAM", "Size", "mW", "MEN p", "MEN Mt/s", "REN p", "REN Mt/s",
                             "WEN p", "WEN Mt/s", "DOUT bits unloaded"], rows))

    design = types.SimpleNamespace(figures=figures, power=power, instances=instances, kinds=kinds,
                                   table=table, grand=grand, clock_cells=clock_cells,
                                   clock_sinks=clock_sinks, children=children)
    return output, design


# before and after

def tool_lines(folder):
    with open(os.path.join(folder, "report.json")) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("power")
    if not check:
        fail(f"{folder}/report.json has no power check")
    totals = [item["text"] for item in check.get("items", []) if item.get("name") == "total"]
    if not totals:
        fail(f"{folder}/report.json has no power total")
    figures = report["figures"]
    lines = [f"power: {totals[0]}",
             "power_mw {power_mw:.3f}  internal {internal_power_mw:.3f}  switching "
             "{switching_power_mw:.3f}  leakage {leakage_power_mw:.3f}".format(**figures),
             "clock {clock_power_mw:.3f}  sequential {sequential_power_mw:.3f}  combinational "
             "{combinational_power_mw:.3f}  macro {macro_power_mw:.3f}".format(**figures)]
    lines += [f"note: {note}" for note in check.get("notes", [])]
    return lines


def difference(watts):
    return f"{watts * 1e3:+.3f}"


def check_sum(what, watts, before, after):
    tool = after.figures["power_mw"] - before.figures["power_mw"]
    if abs(watts * 1e3 - tool) > TOLERANCE * abs(tool):
        fail(f"{what} add up to {watts * 1e3:+.3f} mW against the tool's difference {tool:+.3f} mW")


def behind_gates(design, gates):
    # clock cells and clock pins below each gate, down to the next gate
    cells, sinks = {}, {}
    for gate in gates:
        stack = [gate]
        while stack:
            node = stack.pop()
            for sink in design.clock_sinks.get(node, []):
                sinks[sink] = gate
            for child in design.children.get(node, []):
                if design.kinds[child] != "gate":
                    cells[child] = gate
                    stack.append(child)
    return cells, sinks


FIX_ROWS = ("fix 1", "fix 2", "fix 3", "other")
PARTS = {
    "fix 1 flops": ("fix 1", "bank flip-flops, own"),
    "fix 1 clock": ("fix 1", "bank flip-flops, clock"),
    "fix 2 flops": ("fix 2", "memory test registers, own"),
    "fix 2 clock": ("fix 2", "memory test registers, clock"),
    "fix 3 leaves": ("fix 3", "leaf cells, other clock pins"),
    "flops": ("other", "other flip-flops"),
    "combinational": ("other", "combinational"),
    "sram": ("other", "SRAM macros"),
    "trunk": ("other", "clock tree above the leaves"),
    "added gates": ("other", "added gates, own"),
}


def allocate(design, bank_bits, test_bits, added, gated_cells):
    parts = collections.Counter()

    def sink_part(sink):
        bit = bit_name(sink)
        if bit in bank_bits:
            return "fix 1 clock"
        if bit in test_bits:
            return "fix 2 clock"
        return "fix 3 leaves"

    for name, kind in design.kinds.items():
        watts = design.power[name][1] + design.power[name][2]
        if kind == "flop":
            bit = bit_name(name)
            part = "fix 1 flops" if bit in bank_bits else "fix 2 flops" if bit in test_bits else "flops"
            parts[part] += watts
        elif kind == "sram":
            parts["sram"] += watts
        elif name in added:
            parts["added gates"] += watts
        elif name in gated_cells:
            parts["fix 2 clock" if gated_cells[name] == TEST_ENTRY_GATE else "fix 1 clock"] += watts
        elif name in design.clock_cells and design.clock_sinks.get(name):
            sinks = design.clock_sinks[name]
            for sink in sinks:
                parts[sink_part(sink)] += watts / len(sinks)
        elif name in design.clock_cells:
            parts["trunk"] += watts
        else:
            parts["combinational"] += watts
    return parts


def compare(before, after, before_folder, after_folder):
    output = []
    output.append("\n".join(["Before:", ""] + [f"   {line}" for line in tool_lines(before_folder)] +
                            ["", "After:", ""] + [f"   {line}" for line in tool_lines(after_folder)]))

    # units and groups
    units = sorted(set(before.table) | set(after.table),
                   key=lambda unit: sum(after.table[unit].values()) - sum(before.table[unit].values()))
    rows = []
    for unit in units:
        old, new = before.table[unit], after.table[unit]
        rows.append([unit, mw(sum(old.values())), mw(sum(new.values())),
                     difference(sum(new.values()) - sum(old.values()))] +
                    [difference(new[group] - old[group]) for group in GROUPS])
    unit_sum = after.grand - before.grand
    rows.append(["total", mw(before.grand), mw(after.grand), difference(unit_sum)] +
                [difference(sum(after.table[unit][group] - before.table[unit][group] for unit in units))
                 for group in GROUPS])
    output.append(rst_table(["Unit", "Before mW", "After mW", "Difference"] + list(GROUPS), rows))
    output.append("Differences are after minus before, in mW.")
    check_sum("units", unit_sum, before, after)

    rows = []
    for group in GROUPS:
        old = sum(before.table[unit][group] for unit in units)
        new = sum(after.table[unit][group] for unit in units)
        rows.append([group, mw(old), mw(new), difference(new - old)])
    rows.append(["total", mw(before.grand), mw(after.grand), difference(unit_sum)])
    tool_difference = after.figures["power_mw"] - before.figures["power_mw"]
    output.append(rst_table(["Group", "Before mW", "After mW", "Difference"], rows))
    output.append(f"Tool power_mw {before.figures['power_mw']:.3f} mW before, "
                  f"{after.figures['power_mw']:.3f} mW after, difference {tool_difference:+.3f} mW.")

    # gates and registers of each fix
    before_gates = {name for name, kind in before.kinds.items() if kind == "gate"}
    added = sorted(name for name, kind in after.kinds.items()
                   if kind == "gate" and name not in before_gates and name in after.clock_cells)
    if TEST_ENTRY_GATE not in added:
        fail(f"no added gate {TEST_ENTRY_GATE} in the after netlist")
    gated_cells, gated_sinks = behind_gates(after, added)
    bank_bits, test_bits = set(), set()
    for sink, gate in gated_sinks.items():
        if after.kinds[sink] != "flop":
            fail(f"{sink} ({after.kinds[sink]}) is clocked behind the added gate {gate}")
        (test_bits if gate == TEST_ENTRY_GATE else bank_bits).add(bit_name(sink))
    before_bits = {bit_name(name) for name, kind in before.kinds.items() if kind == "flop"}
    unmatched = sorted((bank_bits | test_bits) - before_bits)
    if unmatched:
        fail(f"{len(unmatched)} flip-flops behind the added gates have no namesake in the before "
             f"netlist (first {unmatched[0]})")
    after_bits = {bit_name(name) for name, kind in after.kinds.items() if kind == "flop"}

    # what each fix recovered
    old = allocate(before, bank_bits, test_bits, set(), {})
    new = allocate(after, bank_bits, test_bits, set(added), gated_cells)
    fix_sum = sum(new.values()) - sum(old.values())
    check_sum("fix rows", fix_sum, before, after)
    counts = {"fix 1": (len(added) - 1, len(bank_bits)), "fix 2": (1, len(test_bits))}
    rows = []
    for fix in FIX_ROWS:
        keys = [key for key, (owner, _) in PARTS.items() if owner == fix]
        was, now = sum(old[key] for key in keys), sum(new[key] for key in keys)
        gates, flops = counts.get(fix, ("", ""))
        rows.append([fix, gates, flops, mw(was), mw(now), mw(was - now)])
    rows.append(["total", "", "", mw(sum(old.values())), mw(sum(new.values())), mw(-fix_sum)])
    output.append(rst_table(["Fix", "Gates", "Flip-flops", "Before mW", "After mW", "Recovered mW"],
                            rows))
    output.append("Fixes 1 and 2 take the own power of the flip-flops behind their gates, matched by "
                  "name without the cell suffix, and their clock, which is their share of the leaf "
                  "cells before and every cell behind the gates after, a leaf cell being shared "
                  "equally among the clock pins it drives. Fix 3 takes the rest of the leaf cells, "
                  "and other takes the remaining power, the added gates' own power and the tree "
                  "above the leaves included.")
    rows = [[fix, label, mw(old[key]), mw(new[key]), mw(old[key] - new[key])]
            for key, (fix, label) in PARTS.items()]
    output.append(rst_table(["Fix", "Part", "Before mW", "After mW", "Recovered mW"], rows))
    output.append(f"{len(before_bits)} flip-flops before, {len(after_bits)} after, "
                  f"{len(before_bits & after_bits)} matched by name.")

    # clock cells by level
    def levels(design, gated):
        result = collections.defaultdict(lambda: [0, 0.0])
        for name in design.clock_cells:
            cell = design.instances[name][0]
            if design.kinds[name] == "gate":
                level = "gate"
            elif name in gated:
                level = "behind added gate"
            elif design.clock_sinks.get(name):
                level = "leaf"
            else:
                level = "trunk"
            result[(level, cell)][0] += 1
            result[(level, cell)][1] += design.power[name][1] + design.power[name][2]
        return result

    was, now = levels(before, {}), levels(after, gated_cells)
    order = ("leaf", "behind added gate", "trunk", "gate")
    keys = sorted(set(was) | set(now), key=lambda key: (order.index(key[0]), -now[key][1] - was[key][1]))
    rows = [[level, cell, was[(level, cell)][0], mw(was[(level, cell)][1]), now[(level, cell)][0],
             mw(now[(level, cell)][1]), difference(now[(level, cell)][1] - was[(level, cell)][1])]
            for level, cell in keys]
    was_total, now_total = sum(item[1] for item in was.values()), sum(item[1] for item in now.values())
    rows.append(["total", "", sum(item[0] for item in was.values()), mw(was_total),
                 sum(item[0] for item in now.values()), mw(now_total), difference(now_total - was_total)])
    output.append(rst_table(["Level", "Cell", "Before", "Before mW", "After", "After mW", "Difference"],
                            rows))
    return output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_out")
    parser.add_argument("netlist")
    parser.add_argument("--before", nargs=2, metavar=("SIGNOFF_OUT", "NETLIST"))
    parser.add_argument("-o", "--output")
    arguments = parser.parse_args()

    output, after = breakdown(arguments.signoff_out, arguments.netlist)
    if arguments.before:
        _, before = breakdown(*arguments.before)
        output += compare(before, after, arguments.before[0], arguments.signoff_out)

    text = "\n\n".join(output) + "\n"
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)

if __name__ == "__main__":
    main()
