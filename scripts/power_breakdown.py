#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys

CORE_HZ = 1.2e8
TOLERANCE = 0.001
HELD_DENSITY = 0.001
CLOCK_PORTS = ("clk_core", "clk_ctrl")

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_out")
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output")
    arguments = parser.parse_args()

    figures = read_report(arguments.signoff_out)
    power = read_power(arguments.signoff_out)
    activity = read_activity(arguments.signoff_out)
    instances = read_netlist(arguments.netlist)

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
        tree_rows.append([root, len(cells), mw(watts), sum(sinks.values()), len(frontier),
                          f"{rate / (2 * CORE_HZ):.3f}" if root != "clk_ctrl" else "1.000"])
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

    text = "\n\n".join(output) + "\n"
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
