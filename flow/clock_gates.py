#!/usr/bin/env python3
"""Names the clock gates that synthesis put on register banks.

Reads the design as Yosys JSON after clockgate, and writes a Yosys script that
renames each gate after the largest register of its bank and ties its test
enable to test_mode, and a report of every gate with its enable and bank.
"""

import collections
import json
import re
import sys

FREE_CLOCKS = ("clk_core", "clk_ctrl")


def stem(cell_name):
    name = re.sub(r"\$_.*$", "", cell_name)
    return re.sub(r"\[\d+\]$", "", name)


def main():
    design_json, script_path, report_path = sys.argv[1:4]
    module = json.load(open(design_json))["modules"]["fncc"]

    # shortest public name of every net
    names = {}
    for name, net in sorted(module["netnames"].items(),
                            key=lambda item: (item[1].get("hide_name", 0), len(item[0]))):
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, name)

    gates = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"] == "clock_gate":
            gates[cell["connections"]["gated_clk"][0]] = cell_name

    banks = collections.defaultdict(list)
    for cell_name, cell in module["cells"].items():
        clock = cell["connections"].get("C", [None])[0]
        if "DFF" in cell["type"] and clock in gates:
            banks[clock].append(cell_name)

    script = []
    rows = []
    taken = set()
    for gated_clock, gate in sorted(gates.items(), key=lambda item: item[1]):
        cell = module["cells"][gate]
        clock = names.get(cell["connections"]["clk"][0])
        if clock not in FREE_CLOCKS:
            sys.exit(f"clock_gates: {gate} gates {clock}, not a free clock")
        registers = banks[gated_clock]
        if not registers:
            sys.exit(f"clock_gates: {gate} drives no register")
        stems = collections.Counter(stem(register) for register in registers)
        largest = sorted(stems.items(), key=lambda item: (-item[1], item[0]))[0][0]
        new_name = f"{largest}_clock_gate"
        index = 1
        while new_name in taken:
            index += 1
            new_name = f"{largest}_clock_gate_{index}"
        taken.add(new_name)
        enable_bit = cell["connections"]["enable"][0]
        enable = names.get(enable_bit, str(enable_bit))
        if enable.startswith("$"):
            enable = "(logic)"
        script.append(f"rename {gate} {new_name}")
        script.append(f"connect -port {new_name} test_enable test_mode")
        bank = ", ".join(f"{name} ({count})" for name, count in
                         sorted(stems.items(), key=lambda item: (-item[1], item[0])))
        rows.append((new_name, clock, len(registers), enable, bank))

    with open(script_path, "w") as handle:
        handle.write("\n".join(["cd fncc"] + script + ["cd .."]) + "\n")
    with open(report_path, "w") as handle:
        handle.write(f"clock gates: {len(rows)}, registers behind them: "
                     f"{sum(row[2] for row in rows)}\n")
        for row in sorted(rows, key=lambda row: (-row[2], row[0])):
            handle.write("%s\t%s\t%d\t%s\t%s\n" % row)


main()
