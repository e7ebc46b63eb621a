#!/usr/bin/env python3
# writes doc/clock_gates.rst from the clock gate report of synthesis
import sys
from pathlib import Path

report = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow/reports/clock_gates.txt")
chapter = Path(sys.argv[2] if len(sys.argv) > 2 else "doc/clock_gates.rst")

lines = report.read_text().splitlines()
if not lines or not lines[0].startswith("clock gates:"):
    sys.exit(f"gate_chapter: {report} has no clock gate summary")
rows = []
for line in lines[1:]:
    fields = line.split("\t")
    if len(fields) != 5:
        sys.exit(f"gate_chapter: unreadable line in {report}: {line!r}")
    gate, clock, count, enable, bank = fields
    enable = "load condition" if enable == "(logic)" else f"``{enable}``"
    rows.append((gate.removesuffix("_clock_gate"), clock, count, enable, bank))
if not rows:
    sys.exit(f"gate_chapter: {report} lists no gate")

header = ("Gate", "Clock", "Bits", "Enable", "Registers")
widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(5)]
rule = " ".join("=" * width for width in widths)


def table_line(fields):
    return " ".join(field.ljust(width) for field, width in zip(fields, widths)).rstrip()


text = [
    "Clock gates",
    "===========",
    "",
    "This chapter is written by scripts/gate_chapter.py from the clock gate",
    "report of synthesis (reports/clock_gates.txt, from flow/clock_gates.py).",
    "Each gate is named after the largest register of its bank and drives the",
    "registers listed, with their bit counts. A load condition is the RTL's",
    "condition for loading the bank where synthesis found no named signal for",
    "it. Every gate takes ``test_mode`` as its test enable.",
    "",
    lines[0][0].upper() + lines[0][1:] + ".",
    "",
    rule,
    table_line(header),
    rule,
    *(table_line(row) for row in rows),
    rule,
    "",
]
chapter.write_text("\n".join(text))
