#!/usr/bin/env python3
import re
import sys

# modes in which each port's budget applies; the first match counts
BUDGET_MODES = [
    (r"scan_(in|out)\[\d+\]", ["shift"]),
    (r".*", ["func", "mbist"]),
]

# ports that no mode needs to time, each with its reason
UNTIMED = [
    (r"clk_core|clk_ctrl", ["max", "min"], "clock"),
    (r"VDD|VSS", ["max", "min"], "supply"),
    (r"rst_core_n|rst_ctrl_n", ["min"], "asserted asynchronously and released through reset_sync"),
    (r"scan_en|test_mode", ["max", "min"], "held constant in every mode"),
    (r"res_data\[(5[0-5]|6[23])\]", ["max", "min"], "constant in the record formats"),
    (r"tpl_data\[(9|1[0-4]|2[5-9]|30)\]", ["max", "min"], "reserved template bits, not read"),
]


def untimed_reason(port, delay):
    for pattern, delays, reason in UNTIMED:
        if delay in delays and re.fullmatch(pattern, port):
            return reason
    return None


def budget_modes(port):
    for pattern, modes in BUDGET_MODES:
        if re.fullmatch(pattern, port):
            return modes
    return []


def read_report(path):
    timed = {}
    with open(path) as report:
        for line in report:
            if not line.startswith("port_timing"):
                continue
            fields = line.split()
            if len(fields) != 4 or fields[2] not in ("max", "min") or fields[3] not in ("timed", "untimed"):
                sys.exit("FAIL: unparsed line in %s: %s" % (path, line.rstrip()))
            timed[(fields[1], fields[2])] = fields[3] == "timed"
    if not timed:
        sys.exit("FAIL: %s has no port_timing lines" % path)
    return timed


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: port_timing.py MODE=REPORT ...")
    reports = {}
    for argument in sys.argv[1:]:
        mode, _, path = argument.partition("=")
        reports[mode] = read_report(path)

    ports = set()
    for timed in reports.values():
        ports |= set(timed)
    if any(set(timed) != ports for timed in reports.values()):
        sys.exit("FAIL: the mode reports list different ports")

    failures = []
    left_out = 0
    for port, delay in sorted(ports):
        modes = budget_modes(port)
        missing = [mode for mode in modes if mode not in reports]
        if missing:
            sys.exit("FAIL: no report for mode %s" % " ".join(missing))
        if untimed_reason(port, delay):
            left_out += 1
            continue
        if not any(reports[mode][(port, delay)] for mode in modes):
            check = "setup" if delay == "max" else "hold"
            failures.append("%s %s untimed in %s" % (port, check, " and ".join(modes)))

    for failure in failures:
        print("port_timing: " + failure)
    if failures:
        print("port_timing: FAIL, %d of %d port checks" % (len(failures), len(ports)))
        return 1
    print("port_timing: PASS, %d port checks timed in their budget modes, %d left out by reason"
          % (len(ports) - left_out, left_out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
