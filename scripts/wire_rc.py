#!/usr/bin/env python3
"""Wire capacitance and resistance per micron of estimated length.

Compares the placement estimate with the extraction of a routed database:
every 25th two-or-more-pin signal net (every clock net with --clock) is
estimated at 1e-4 pF and 1e-3 kOhm per micron of Steiner length, which gives
its length, and then read with the extracted SPEF. The ratio, in length bins,
is the wire estimate that placement and the clock tree should use
(flow/wire.tcl).

    python3 scripts/wire_rc.py ROUTED.odb SLOW.spef [--clock]

Fails on a missing input, a tool error, or fewer than 100 nets compared.
"""
import argparse
import os
import re
import subprocess
import sys
import tempfile

SESSION = """
source flow/config.tcl
set_thread_count 8
foreach lib $slow_libs {{ read_liberty $lib }}
read_db {odb}
read_sdc constraints/fncc_func.sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_wire_rc -signal -resistance 1.0e-3 -capacitance 1.0e-4
set_wire_rc -clock -resistance 1.0e-3 -capacitance 1.0e-4
set block [ord::get_db_block]
set names {{}}
set index 0
foreach net [$block getNets] {{
    if {{[$net getSigType] ne "{sigtype}"}} continue
    if {{[llength [$net getITerms]] < 2 || [llength [$net getBTerms]] > 0}} continue
    if {{[incr index] % {step} != 0}} continue
    lappend names [$net getName]
}}
estimate_parasitics -placement
foreach name $names {{ puts "ESTIMATE $name"; report_net -digits 5 $name }}
read_spef {spef}
foreach name $names {{ puts "EXTRACTED $name"; report_net -digits 5 $name }}
puts "SESSION DONE"
"""


def wire_caps(text, tag):
    caps = {}
    current = None
    for line in text.splitlines():
        if line.startswith(tag + " "):
            current = line.split()[1]
            continue
        match = re.match(r" Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?", line)
        if match and current is not None:
            caps[current] = float(match.group(2) or match.group(1))
            current = None
    return caps


def spef_resistance(path, wanted):
    names = {}
    total = {}
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*D_NET"):
                key = line.split()[1]
                net = names.get(key, key)
                section = None
                if net in wanted:
                    total[net] = 0.0
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*END"):
                section = None
                net = None
                continue
            if section == "res" and net in total:
                fields = line.split()
                if len(fields) != 4:
                    raise SystemExit(f"wire_rc: unparsed resistor line in {path}: {line.strip()}")
                total[net] += float(fields[3])
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("spef")
    parser.add_argument("--clock", action="store_true")
    args = parser.parse_args()
    for path in (args.odb, args.spef):
        if not os.path.isfile(path):
            raise SystemExit(f"wire_rc: FAIL, no file {path}")

    script = SESSION.format(odb=args.odb, spef=args.spef,
                            sigtype="CLOCK" if args.clock else "SIGNAL",
                            step=1 if args.clock else 25)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        run = subprocess.run(["openroad", "-no_init", "-exit", handle.name],
                             capture_output=True, text=True, timeout=1800)
    finally:
        os.unlink(handle.name)
    text = run.stdout + run.stderr
    if run.returncode != 0 or "SESSION DONE" not in text or re.search(r"\[ERROR", text):
        sys.stderr.write(text[-3000:])
        raise SystemExit("wire_rc: FAIL, the OpenROAD session did not finish")

    estimated = wire_caps(text, "ESTIMATE")
    extracted = wire_caps(text, "EXTRACTED")
    nets = [name for name in estimated if estimated[name] > 0 and name in extracted]
    if len(nets) < 100:
        raise SystemExit(f"wire_rc: FAIL, only {len(nets)} nets compared")
    resistance = spef_resistance(args.spef, set(nets))
    length = {name: estimated[name] / 1e-4 for name in nets}

    kind = "clock" if args.clock else "signal"
    print(f"{kind} nets compared: {len(nets)}, estimated length {sum(length.values()):.0f} um")
    print(f"{'length (um)':>14} {'nets':>6} {'fF/um':>8} {'ohm/um':>8}")
    for low, high in ((0, 50), (50, 200), (200, 1000), (1000, float("inf")), (0, float("inf"))):
        chosen = [name for name in nets if low <= length[name] < high]
        if not chosen:
            continue
        total_length = sum(length[name] for name in chosen)
        cap = 1000 * sum(extracted[name] for name in chosen) / total_length
        with_r = [name for name in chosen if name in resistance]
        res = (sum(resistance[name] for name in with_r) / sum(length[name] for name in with_r)
               if with_r else float("nan"))
        label = "all" if (low, high) == (0, float("inf")) else f"{low}-{high:g}"
        print(f"{label:>14} {len(chosen):>6} {cap:>8.4f} {res:>8.3f}")
    print("wire_rc: PASS")


if __name__ == "__main__":
    main()
