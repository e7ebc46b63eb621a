#!/usr/bin/env python3
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

KIT_DECKS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                         "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")

# The kit's deck passes a gate once a diode or driver joins its net on any
# layer. This copy clears a layer's ratio only where a diode or driver joins
# the gate's metal on that layer or below, as the wafer has it while that
# layer is etched. Each edit must match the kit's text exactly once.
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]


def strict_deck(path):
    with open(os.path.join(KIT_DECKS, "antenna.drc")) as handle:
        lines = handle.read().split("\n")
    for old, new in EDITS:
        hits = [number for number, line in enumerate(lines) if old in line]
        if len(hits) != 1:
            sys.exit(f"antenna_gds: '{old}' found on {len(hits)} lines of the kit's deck, expected 1")
        lines[hits[0]] = lines[hits[0]].replace(old, new, 1)
    hits = [number for number, line in enumerate(lines) if line.strip().startswith("script_dir = ")]
    if len(hits) != 1:
        sys.exit(f"antenna_gds: script_dir set on {len(hits)} lines of the kit's deck, expected 1")
    indent = lines[hits[0]][:len(lines[hits[0]]) - len(lines[hits[0]].lstrip())]
    lines[hits[0]] = f"{indent}script_dir = '{KIT_DECKS}'"
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: antenna_gds.py GDS OUT_DIR")
    gds, out = os.path.abspath(sys.argv[1]), os.path.abspath(sys.argv[2])
    if not os.path.isfile(gds):
        sys.exit(f"antenna_gds: no GDS at {gds}")
    os.makedirs(out, exist_ok=True)
    deck = os.path.join(out, "antenna_strict.drc")
    report = os.path.join(out, "antenna_strict.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    strict_deck(deck)

    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}",
               "-rd", f"topcell={os.environ.get('ANTENNA_TOP', 'fncc')}",
               "-rd", f"report={report}", "-rd", f"threads={os.environ.get('ANTENNA_THREADS', '4')}"]
    with open(os.path.join(out, "antenna_strict.log"), "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=float(os.environ.get("ANTENNA_TIMEOUT", "7200")))
        except subprocess.TimeoutExpired:
            sys.exit("antenna_gds: FAIL, KLayout timed out")
    if result.returncode != 0:
        sys.exit(f"antenna_gds: FAIL, KLayout exited with {result.returncode} (see {out}/antenna_strict.log)")
    if not os.path.isfile(report):
        sys.exit("antenna_gds: FAIL, no report written")

    # violations by rule
    root = ElementTree.parse(report).getroot()
    rules = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            rules[name] = 0
    places = {}
    for item in root.iter("item"):
        name = (item.findtext("category") or "").strip("'")
        if name not in rules:
            sys.exit(f"antenna_gds: FAIL, item of unknown rule '{name}'")
        rules[name] += 1
        value = item.find("values/value")
        if value is not None and len(places.setdefault(name, [])) < 5:
            places[name].append(value.text)
    expected = [f"Ant.b_{layer}" for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")]
    missing = [name for name in expected if name not in rules]
    if missing:
        sys.exit(f"antenna_gds: FAIL, rules missing from the report: {' '.join(missing)}")

    failed = 0
    for name in sorted(rules):
        if rules[name] == 0:
            continue
        print(f"antenna_gds: {name:14s} {rules[name]:6d}")
        for place in places.get(name, []):
            print(f"antenna_gds:     {place}")
        failed += rules[name]
    print(f"antenna_gds: {gds}: {failed} violations in {len(rules)} rules")
    print("antenna_gds: PASS" if failed == 0 else "antenna_gds: FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
