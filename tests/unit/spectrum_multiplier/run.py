#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
UNIT = os.path.basename(HERE)
SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
MACROS = {
    "sram_512x32": "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    "sram_512x64": "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "sram_256x32": "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
}
SOURCES = {
    "tile_loader": ["tile_loader"],
    "template_loader": ["template_loader"],
    "spectrum_multiplier": ["spectrum_multiplier", "sram_512x32", "sram_512x64"],
    "template_splitter": ["template_splitter", "spectrum_multiplier", "sram_512x32", "sram_512x64"],
    "normalizer": ["normalizer", "sram_256x32"],
}


def sources():
    files = []
    for module in SOURCES[UNIT]:
        files.append(os.path.join(ROOT, "rtl", module + ".v"))
        if module in MACROS:
            files.append(os.path.join(SRAM, MACROS[module]))
    if any(module in MACROS for module in SOURCES[UNIT]):
        files.append(os.path.join(SRAM, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    return files


def run_width(width, build, corrupt):
    work = os.path.join(build, "w%d" % width)
    os.makedirs(work, exist_ok=True)
    generate = [sys.executable, os.path.join(HERE, "gen_vectors.py"), "--width", str(width), "--out", work]
    if corrupt is not None:
        generate += ["--corrupt", str(corrupt)]
    subprocess.run(generate, check=True)
    binary = os.path.join(work, "tb.vvp")
    subprocess.run(["iverilog", "-g2005", "-DFUNCTIONAL", "-Wno-timescale", "-P", "tb_%s.W=%d" % (UNIT, width),
                    "-o", binary, os.path.join(HERE, "tb_%s.v" % UNIT)] + sources(), check=True)
    result = subprocess.run(["vvp", "-n", binary], cwd=work, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL", "MISMATCH"))]
    print("\n".join(lines))
    return result.returncode == 0 and any(line.startswith("PASS") for line in lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=int, action="append")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "unit", UNIT))
    parser.add_argument("--corrupt", type=int, help="flip one expected value to see the bench fail")
    args = parser.parse_args()
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    passed = all([run_width(width, build, args.corrupt) for width in (args.width or [13, 16])])
    print("%s unit bench:" % UNIT, "PASS" if passed else "FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
