#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import runner  # noqa: E402

# control cycles: a written word in the core copy after its acknowledge, and
# STATUS.config_done 1 after a release with no word written
LAG_LIMIT = 20.0
RESTORE_LIMIT = 17.0

parser = argparse.ArgumentParser()
parser.add_argument("--trials", type=int, default=600)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--rtl", help="another control_regs.v, to see the checks fail")
parser.add_argument("--build", default=os.path.join(runner.ROOT, "build", "unit", "control_regs_times"))
args = parser.parse_args()
runner.require()
os.makedirs(args.build, exist_ok=True)

here = os.path.dirname(os.path.abspath(__file__))
files = runner.sources("control_regs", "sync_2ff", "reset_sync")
if args.rtl:
    files[0] = os.path.abspath(args.rtl)
binary = os.path.join(args.build, "crossing_times.vvp")
if not runner.compile_bench([os.path.join(here, "tb_crossing_times.v"), *files], binary):
    sys.exit("FAIL crossing_times: compile")

random.seed(1)
trials = [(random.uniform(0.0, 20.0), random.uniform(0.0, 400.0), random.randrange(1, 1 << 30))
          for _ in range(args.trials)]


def figures(test, plusargs, pattern, names):
    result = runner.simulate(binary, args.build, ["+test=" + test, *plusargs])
    found = dict(re.findall(pattern, result.stdout, re.M))
    if set(found) != set(names):
        sys.exit("FAIL %s: no figures for %s\n%s%s" % (test, " ".join(plusargs), result.stdout[-2000:], result.stderr))
    return {name: float(found[name]) for name in names}, result.stdout.count("FAIL")


def trial(point):
    phase, offset, seed = point
    restore, _ = figures("restore", ["+phase=%.3f" % phase, "+offset=%.3f" % offset],
                         r"^RESTORE (\w+) ([0-9.]+)$", ["control", "core"])
    lag, failures = figures("lag", ["+phase=%.3f" % phase, "+seed=%d" % seed], r"^(LAG) ([0-9.]+)$", ["LAG"])
    reset, reset_failures = figures("reset", ["+phase=%.3f" % phase, "+seed=%d" % seed],
                                    r"^(LAG|READY) ([0-9.]+)$", ["LAG", "READY"])
    return (restore["control"], restore["core"], max(lag["LAG"], reset["LAG"]), failures + reset_failures,
            reset["READY"])


with ThreadPoolExecutor(args.threads) as pool:
    results = list(pool.map(trial, trials))
control = max(result[0] for result in results)
core = max(result[1] for result in results)
lag = max(result[2] for result in results)
late = sum(result[3] for result in results)
ready = max(result[4] for result in results)
print("crossing_times: %d trials; config_done at most %.2f control cycles after a control reset and %.2f after a "
      "core reset; words in the core copy at most %.2f cycles after their acknowledge or the core's release, "
      "%d later than %.0f or stale when cfg_done rose; cfg_done at most %.2f cycles after a core release with writes"
      % (len(results), control, core, lag, late, LAG_LIMIT, ready))
passed = control < RESTORE_LIMIT and core < RESTORE_LIMIT and late == 0 and lag <= LAG_LIMIT
print("crossing_times: %s" % ("PASS" if passed else "FAIL"))
sys.exit(0 if passed else 1)
