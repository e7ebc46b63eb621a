#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))


def kit_cells(build):
    # icarus cannot read the whole kit model, so only the clock gate and its latch are taken
    verilog = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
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


def run_width(width, build, corrupt):
    work = os.path.join(build, "w%d" % width)
    os.makedirs(work, exist_ok=True)
    generate = [sys.executable, os.path.join(HERE, "gen_vectors.py"), "--width", str(width), "--out", work]
    if corrupt is not None:
        generate += ["--corrupt", str(corrupt)]
    subprocess.run(generate, check=True, stdout=subprocess.DEVNULL)
    binary = os.path.join(work, "tb.vvp")
    subprocess.run(["iverilog", "-g2005", "-Wall", "-Wno-timescale", "-P", "tb_sdf_fft32.W=%d" % width,
                    "-I", work, "-o", binary,
                    os.path.join(HERE, "tb_sdf_fft32.v"),
                    os.path.join(ROOT, "rtl", "sdf_fft32.v"),
                    os.path.join(ROOT, "rtl", "clock_gate.v"),
                    kit_cells(build)], check=True)
    result = subprocess.run(["vvp", "-n", binary], cwd=work, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL", "MISMATCH"))]
    print("\n".join(lines) or "FAIL W=%d: no verdict from the simulation\n%s" % (width, result.stderr))
    return result.returncode == 0 and any(line.startswith("PASS") for line in lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=int, action="append")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "unit", "sdf_fft32"))
    parser.add_argument("--corrupt", type=int, help="flip one expected value to see the bench fail")
    args = parser.parse_args()
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    passed = all([run_width(width, build, args.corrupt) for width in (args.width or [13, 14, 15, 16])])
    print("sdf_fft32 unit bench:", "PASS" if passed else "FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
