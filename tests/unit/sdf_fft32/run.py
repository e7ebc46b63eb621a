#!/usr/bin/env python3
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(HERE))
import runner  # noqa: E402


def kit_cells(build):
    # icarus cannot read the whole kit model, so only the clock gate and its latch are taken
    verilog = os.path.join(runner.KIT, "sg13g2_stdcell", "verilog")
    cells = open(os.path.join(verilog, "sg13g2_stdcell.v")).read()
    primitives = open(os.path.join(verilog, "sg13g2_udp.v")).read()
    cell = re.search(r"module sg13g2_slgcp_1 .*?endmodule", cells, re.S)
    latch = re.search(r"primitive ihp_latch \(.*?endprimitive", primitives, re.S)
    if not cell or not latch:
        sys.exit("FAIL: clock gate model not found in the PDK")
    path = os.path.join(build, "kit_cells.v")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + latch.group(0) + "\n" + cell.group(0) + "\n")
    return path


if __name__ == "__main__":
    args = runner.arguments("sdf_fft32", [13, 14, 15, 16])
    files = runner.sources("sdf_fft32", "clock_gate") + [kit_cells(args.build)]
    runner.finish("sdf_fft32", all([runner.run(HERE, files, width, args, ["-Wall"]) for width in args.widths]))
