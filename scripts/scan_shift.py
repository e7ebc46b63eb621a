#!/usr/bin/env python3
import os
import re
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref"
CHAINS = 8
WINDOW = 100
SCAN_FLOP = re.compile(r"sg13g2_sdfrbp")
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")


def output_folder():
    # The base and the flight database are both named final, so each input
    # folder gets its own output folder to let their checks run side by side.
    if os.environ.get("OWNCHECK_OUT"):
        return Path(os.environ["OWNCHECK_OUT"])
    if len(sys.argv) == 2:
        return Path("build/owncheck") / Path(sys.argv[1]).absolute().parent.resolve().name
    return Path("build/owncheck")


OUT = output_folder()


def netlist_from(path):
    path = Path(path)
    if path.suffix == ".v":
        return path
    OUT.mkdir(parents=True, exist_ok=True)
    netlist = OUT / (path.stem + ".v")
    netlist.unlink(missing_ok=True)
    script = OUT / (path.stem + "_write.tcl")
    script.write_text(f"read_db {path}\n"
                      "set fillers {}\n"
                      "foreach inst [[ord::get_db_block] getInsts] {\n"
                      "    set master [$inst getMaster]\n"
                      "    if {[$master isFiller] && [$master getName] ni $fillers} {\n"
                      "        lappend fillers [$master getName]\n"
                      "    }\n"
                      "}\n"
                      f"write_verilog -remove_cells $fillers {netlist}\n")
    subprocess.run(["openroad", "-no_init", "-exit", str(script)], check=True, stdout=subprocess.DEVNULL)
    return netlist


def cell_models(netlist):
    # Icarus rejects the kit's specify blocks, and without them the delayed_*
    # copies of the inputs are undriven. The blocks are dropped and the copies
    # renamed to the pins. Flop and latch outputs get 0.1 ns, because with zero
    # delay a flop behind more clock buffers can take its neighbour's new value.
    text = (KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v").read_text()
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    text = re.sub(r"^\s*wire delayed_.*;\n", "", text, flags=re.M)
    text = re.sub(r"\bdelayed_(\w+)", r"\1", text)
    text = re.sub(r"\bbuf \((Q|Q_N),", r"buf #0.1 (\1,", text)
    models = OUT / "sg13g2_cells.v"
    scratch = models.with_suffix(f".{os.getpid()}")
    scratch.write_text(text)
    scratch.replace(models)

    files = [models, KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v"]
    macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", Path(netlist).read_text(), re.M)))
    if macros:
        files += [KIT / f"sg13g2_sram/verilog/{macro}.v" for macro in macros]
        files.append(KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    return files


def read_netlist(netlist):
    text = Path(netlist).read_text()
    ports = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", text, re.M)
    aliases = {}
    cells = []
    for statement in text.split(";"):
        statement = statement.strip()
        assign = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if assign:
            aliases[assign.group(1)] = assign.group(2)
            continue
        instance = re.match(r"(sg13g2_\w+)\s+(\S+)\s*\((.*)\)$", statement, re.S)
        if instance:
            pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^(){}]*)\)", instance.group(3))}
            cells.append((instance.group(1), instance.group(2), pins))
    return ports, aliases, cells


def trace_chains(aliases, cells):
    def net(name):
        while name in aliases:
            name = aliases[name]
        return name

    loads = {}
    for index, (master, name, pins) in enumerate(cells):
        for pin in ("A", "SCD"):
            if pin in pins:
                loads.setdefault(net(pins[pin]), []).append((index, pin))

    def reach(start):
        # follow a net through buffers, delay cells and inverters
        flops, nets, queue = [], {}, [(start, 0)]
        while queue:
            current, parity = queue.pop()
            if current in nets:
                continue
            nets[current] = parity
            for index, pin in loads.get(current, []):
                master, name, pins = cells[index]
                if pin == "SCD" and SCAN_FLOP.match(master):
                    flops.append((index, parity))
                elif pin == "A" and BUFFER.match(master):
                    queue.append((net(pins["X"]), parity))
                elif pin == "A" and INVERTER.match(master):
                    queue.append((net(pins["Y"]), 1 - parity))
        return flops, nets

    chains = []
    for chain in range(CHAINS):
        current, parity, members = net(f"scan_in[{chain}]"), 0, []
        while True:
            flops, nets = reach(current)
            if len(flops) > 1:
                raise RuntimeError(f"chain {chain} forks after {len(members)} flops")
            if not flops:
                break
            index, step = flops[0]
            if index in members:
                raise RuntimeError(f"chain {chain} loops at {cells[index][1]}")
            members.append(index)
            parity ^= step
            current = net(cells[index][2]["Q"])
        end = net(f"scan_out[{chain}]")
        if end not in nets:
            raise RuntimeError(f"chain {chain} does not reach scan_out[{chain}]")
        chains.append((len(members), parity ^ nets[end]))
    total = sum(1 for master, name, pins in cells if SCAN_FLOP.match(master))
    return chains, total


def write_bench(ports, chains, path):
    held = {"rst_core_n": "1'b1", "rst_ctrl_n": "1'b1", "test_mode": "1'b1", "scan_en": "1'b1",
            "clk_core": "clock", "clk_ctrl": "clock", "scan_in": "scan_in", "scan_out": "scan_out"}
    connections = []
    for direction, width, name in ports:
        if name in held:
            connections.append(f"        .{name}({held[name]})")
        elif direction == "input":
            high = int(re.match(r"\[(\d+)", width).group(1)) if width else 0
            connections.append(f"        .{name}({high + 1}'d0)")
        else:
            connections.append(f"        .{name}()")
    cycles = max(length for length, invert in chains) + WINDOW
    lengths = "\n".join(f"        length[{chain}] = {length};\n        invert[{chain}] = {invert};"
                        for chain, (length, invert) in enumerate(chains))
    bench = f"""`timescale 1ns/10ps
module scan_shift_tb;
    reg clock;
    reg [7:0] scan_in;
    wire [7:0] scan_out;
    reg [{cycles - 1}:0] sent [0:7];
    integer length [0:7];
    integer invert [0:7];
    integer checked [0:7];
    integer errors [0:7];
    integer cycle;
    integer chain;
    integer seed;
    integer bit_index;

    fncc dut (
{(',' + chr(10)).join(connections)}
    );

    initial begin
{lengths}
        clock = 1'b0;
        scan_in = 8'd0;
        seed = 1;
        for (chain = 0; chain < 8; chain = chain + 1) begin
            checked[chain] = 0;
            errors[chain] = 0;
        end

        // 25 MHz shift on both clocks, pattern bits applied before each edge
        #100;
        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
            for (chain = 0; chain < 8; chain = chain + 1) begin
                sent[chain][cycle] = $random(seed);
                scan_in[chain] = sent[chain][cycle];
            end
            #20 clock = 1'b1;
            #10;
            for (chain = 0; chain < 8; chain = chain + 1) begin
                bit_index = cycle - length[chain] + 1;
                if (bit_index >= 0 && bit_index < {WINDOW}) begin
                    checked[chain] = checked[chain] + 1;
                    if (scan_out[chain] !== (sent[chain][bit_index] ^ invert[chain]))
                        errors[chain] = errors[chain] + 1;
                end
            end
            #10 clock = 1'b0;
        end

        for (chain = 0; chain < 8; chain = chain + 1)
            $display("chain %0d: %0d flops, %0d of %0d bits wrong, %s", chain, length[chain],
                     errors[chain], checked[chain],
                     (errors[chain] == 0 && checked[chain] == {WINDOW} && length[chain] > 0) ? "PASS" : "FAIL");
        $finish;
    end
endmodule
"""
    path.write_text(bench)


def main():
    if len(sys.argv) != 2 or not Path(sys.argv[1]).exists():
        print("FAIL usage: scripts/scan_shift.py DATABASE.odb|NETLIST.v")
        return 1
    OUT.mkdir(parents=True, exist_ok=True)
    netlist = netlist_from(sys.argv[1])
    ports, aliases, cells = read_netlist(netlist)
    chains, total = trace_chains(aliases, cells)
    print(f"{netlist}: {sum(length for length, invert in chains)} of {total} scan flops on chains")

    bench = OUT / f"scan_shift_{netlist.stem}_tb.v"
    binary = bench.with_suffix(".vvp")
    write_bench(ports, chains, bench)
    subprocess.run(["iverilog", "-g2005", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", str(binary),
                    str(bench), str(netlist)] + [str(path) for path in cell_models(netlist)], check=True)
    result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, check=True)
    lines = [line for line in result.stdout.splitlines() if line.startswith("chain ")]
    print("\n".join(lines))
    if len(lines) != CHAINS or any(not line.endswith("PASS") for line in lines):
        return 1
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except (OSError, RuntimeError, subprocess.CalledProcessError) as error:
        print(f"FAIL {error}")
        status = 1
    print("scan_shift:", "PASS" if status == 0 else "FAIL")
    sys.exit(status)
