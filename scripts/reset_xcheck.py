#!/usr/bin/env python3
import re
import subprocess
import sys
from pathlib import Path

from scan_shift import OUT, cell_models, netlist_from, read_netlist

CHECKED = ["map_ready", "tpl_ready", "res_valid", "res_last", "bist_dout", "reg_ack"]
CONTROL_CLOCK = {"reg_ack"}
RELEASE_NS = 203
SETTLE_NS = 100
END_NS = 10000


def write_bench(ports, path):
    connections = []
    for direction, width, name in ports:
        if name in ("clk_core", "clk_ctrl", "rst_core_n", "rst_ctrl_n") or direction == "output":
            connections.append(f"        .{name}({name})")
        else:
            high = int(re.match(r"\[(\d+)", width).group(1)) if width else 0
            connections.append(f"        .{name}({high + 1}'d0)")
    outputs = "\n".join(f"    wire {width}{name};" for direction, width, name in ports
                        if direction == "output")

    def checks(names):
        return "\n".join(f"""        if (^{name} === 1'bx) begin
            if (bad == 0) $display("first X: {name} = %b at %0d ns", {name}, $time);
            bad = bad + 1;
        end""" for name in names)

    core = [name for name in CHECKED if name not in CONTROL_CLOCK]
    control = [name for name in CHECKED if name in CONTROL_CLOCK]
    window = f"($time > {SETTLE_NS} && $time < {RELEASE_NS}) || $time > {RELEASE_NS + SETTLE_NS}"
    bench = f"""`timescale 1ns/10ps
module reset_xcheck_tb;
    reg clk_core;
    reg clk_ctrl;
    reg rst_core_n;
    reg rst_ctrl_n;
{outputs}
    integer samples = 0;
    integer bad = 0;
    reg [63:0] tpl_ready_rise = 0;

    fncc dut (
{(',' + chr(10)).join(connections)}
    );

    always #4.1665 clk_core = ~clk_core;
    always #10 clk_ctrl = ~clk_ctrl;

    // released apart from both clock edges
    initial begin
        clk_core = 1'b0;
        clk_ctrl = 1'b0;
        rst_core_n = 1'b0;
        rst_ctrl_n = 1'b0;
        #{RELEASE_NS};
        rst_core_n = 1'b1;
        rst_ctrl_n = 1'b1;
    end

    always @(negedge clk_core) if ({window}) begin
        samples = samples + 1;
{checks(core)}
        if (tpl_ready === 1'b1 && tpl_ready_rise == 0)
            tpl_ready_rise = $time;
    end

    always @(negedge clk_ctrl) if ({window}) begin
        samples = samples + 1;
{checks(control)}
    end

    initial begin
        #{END_NS};
        $display("end: map_ready %b tpl_ready %b res_valid %b res_last %b reg_ack %b bist_dout %h",
                 map_ready, tpl_ready, res_valid, res_last, reg_ack, bist_dout);
        if (tpl_ready_rise == 0)
            $display("tpl_ready never high");
        else
            $display("tpl_ready first high at %0d ns", tpl_ready_rise);
        $display("%0d samples, %0d unknown values", samples, bad);
        $finish;
    end
endmodule
"""
    path.write_text(bench)


def main():
    if len(sys.argv) != 2 or not Path(sys.argv[1]).exists():
        print("FAIL usage: scripts/reset_xcheck.py DATABASE.odb|NETLIST.v")
        return 1
    OUT.mkdir(parents=True, exist_ok=True)
    netlist = netlist_from(sys.argv[1])
    ports = read_netlist(netlist)[0]
    missing = set(CHECKED) - {name for direction, width, name in ports if direction == "output"}
    if missing:
        raise RuntimeError(f"{netlist} has no output {', '.join(sorted(missing))}")
    print(f"{netlist}: resets released at {RELEASE_NS} ns, outputs sampled from {SETTLE_NS} ns "
          f"to the release and from {RELEASE_NS + SETTLE_NS} ns to {END_NS} ns")

    bench = OUT / f"reset_xcheck_{netlist.stem}_tb.v"
    binary = bench.with_suffix(".vvp")
    write_bench(ports, bench)
    subprocess.run(["iverilog", "-g2005", "-DFUNCTIONAL", "-s", "reset_xcheck_tb", "-o", str(binary),
                    str(bench), str(netlist)] + [str(path) for path in cell_models(netlist)], check=True)
    result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, check=True)
    lines = [line for line in result.stdout.splitlines()
             if line.startswith(("first X", "end:", "tpl_ready")) or "samples," in line]
    print("\n".join(lines))
    summary = re.search(r"(\d+) samples, (\d+) unknown", result.stdout)
    if not summary or int(summary.group(1)) == 0 or int(summary.group(2)) != 0:
        return 1
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except (OSError, RuntimeError, subprocess.CalledProcessError) as error:
        print(f"FAIL {error}")
        status = 1
    print("reset_xcheck:", "PASS" if status == 0 else "FAIL")
    sys.exit(status)
