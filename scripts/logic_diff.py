import re
import sys
from pathlib import Path

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
CLOCK_PINS = {"CLK", "GATE", "SCE", "SCD", "RESET_B", "SET_B", "TE"}


def read_netlist(path):
    text = Path(path).read_text()
    ports = dict((name, kind) for kind, name in
                 re.findall(r"^\s*(input|output)\s+(?:\[\d+:\d+\]\s+)?(\S+)\s*;", text, re.M))
    cells = []
    for master, name, body in re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells.append((master, name, pins))
    assigns = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M))
    return ports, cells, assigns


def register_name(name):
    return re.sub(r"\$_\w+_$", "", name.lstrip("\\")).replace("\\", "")


def bit(net):
    return net.lstrip("\\").replace("\\", "").strip()


def supports(path):
    # fan-in of every register's D and every output port, as the registers and
    # input ports that reach it through logic
    ports, cells, assigns = read_netlist(path)
    driver = {}
    registers = {}
    for master, name, pins in cells:
        sequential = "df" in master or master.startswith("RM_")
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or (master.startswith("RM_") and pin.startswith("A_DOUT")):
                driver[bit(net)] = (master, name, pins, sequential)
        if "df" in master:
            registers[register_name(name)] = pins
    memo = {}

    def of_net(net, depth=0):
        net = bit(net)
        while net in assigns and depth < 100:
            net = bit(assigns[net])
            depth += 1
        if net in memo:
            return memo[net]
        if net.startswith("1'b") or net == "":
            memo[net] = frozenset()
            return memo[net]
        if net not in driver:
            memo[net] = frozenset([net])
            return memo[net]
        master, name, pins, sequential = driver[net]
        if sequential:
            memo[net] = frozenset([register_name(name)])
            return memo[net]
        memo[net] = frozenset()
        found = set()
        for pin, source in pins.items():
            if pin not in OUTPUT_PINS:
                found |= of_net(source)
        memo[net] = frozenset(found)
        return memo[net]

    sys.setrecursionlimit(100000)
    result = {}
    for name, pins in registers.items():
        result[name] = of_net(pins.get("D", ""))
    for port, kind in ports.items():
        if kind == "output":
            result["port " + port] = of_net(port)
    return result


def main():
    before, after = supports(sys.argv[1]), supports(sys.argv[2])
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    changed = sorted(name for name in set(before) & set(after) if before[name] != after[name])
    if not before or not after:
        sys.exit("FAIL logic_diff: no registers read")
    print(f"registers and output ports: {len(before)} before, {len(after)} after")
    print(f"added: {len(added)}")
    for name in added:
        print(f"  {name} <- {' '.join(sorted(after[name]))}")
    print(f"removed: {len(removed)}")
    for name in removed:
        print(f"  {name}")
    print(f"fan-in changed: {len(changed)}")
    for name in changed:
        gained = sorted(after[name] - before[name])
        lost = sorted(before[name] - after[name])
        print(f"  {name}: gains {' '.join(gained) or '-'}; loses {' '.join(lost) or '-'}")


main()
