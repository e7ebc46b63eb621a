import argparse
import os
import shutil
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAM = os.path.join(KIT, "sg13g2_sram", "verilog")
MACROS = {
    "sram_512x32": "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    "sram_512x64": "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "sram_256x32": "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
}


def sources(*modules):
    files = []
    for module in modules:
        files.append(os.path.join(ROOT, "rtl", module + ".v"))
        if module in MACROS:
            files.append(os.path.join(SRAM, MACROS[module]))
    if any(module in MACROS for module in modules):
        files.append(os.path.join(SRAM, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    return files


def require():
    missing = [tool for tool in ("iverilog", "vvp") if shutil.which(tool) is None]
    if missing:
        sys.exit("FAIL: %s not found" % " and ".join(missing))


def compile_bench(files, binary, flags=()):
    command = ["iverilog", "-g2005", "-DFUNCTIONAL", *flags, "-Wno-timescale", "-o", binary, *files]
    return subprocess.run(command).returncode == 0


def simulate(binary, work, plusargs=()):
    return subprocess.run(["vvp", "-n", binary, *plusargs], cwd=work, capture_output=True, text=True)


def arguments(unit, widths):
    parser = argparse.ArgumentParser()
    if widths:
        parser.add_argument("--width", type=int, action="append", dest="widths")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "unit", unit))
    parser.add_argument("--corrupt", type=int, nargs="?", const=0, help="flip one expected value to see the bench fail")
    args = parser.parse_args()
    args.widths = getattr(args, "widths", None) or widths or [None]
    args.build = os.path.abspath(args.build)
    os.makedirs(args.build, exist_ok=True)
    require()
    return args


def run(here, files, width, args, flags=()):
    unit = os.path.basename(here)
    name = unit if width is None else "%s W=%d" % (unit, width)
    work = args.build if width is None else os.path.join(args.build, "w%d" % width)
    os.makedirs(work, exist_ok=True)

    # vectors from the model, or a plusarg for benches that hold their own
    plusargs = []
    generator = os.path.join(here, "gen_vectors.py")
    if os.path.exists(generator):
        command = [sys.executable, generator, "--width", str(width), "--out", work]
        if args.corrupt is not None:
            command += ["--corrupt", str(args.corrupt)]
        if subprocess.run(command, stdout=subprocess.DEVNULL).returncode != 0:
            print("FAIL %s: vector generation" % name)
            return False
    elif args.corrupt is not None:
        plusargs.append("+corrupt")

    # compile
    if width is not None:
        flags = [*flags, "-P", "tb_%s.W=%d" % (unit, width)]
    binary = os.path.join(work, "tb.vvp")
    if not compile_bench([os.path.join(here, "tb_%s.v" % unit), *files], binary, [*flags, "-I", work]):
        print("FAIL %s: compile" % name)
        return False

    # simulate and read the verdict
    result = simulate(binary, work, plusargs)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL", "MISMATCH"))]
    print("\n".join(lines) or "FAIL %s: no verdict from the simulation\n%s" % (name, result.stderr))
    return result.returncode == 0 and bool(lines) and all(line.startswith("PASS") for line in lines)


def finish(unit, passed):
    print("%s unit bench:" % unit, "PASS" if passed else "FAIL")
    sys.exit(0 if passed else 1)


def main(script, files, widths=None, flags=()):
    here = os.path.dirname(os.path.abspath(script))
    unit = os.path.basename(here)
    args = arguments(unit, widths)
    finish(unit, all([run(here, files, width, args, flags) for width in args.widths]))
