#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import runner  # noqa: E402

# control cycles from a release to STATUS.config_done 1, no word written
LIMIT = 23.0

parser = argparse.ArgumentParser()
parser.add_argument("--trials", type=int, default=600)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--rtl", help="another control_regs.v, to see the check fail")
parser.add_argument("--build", default=os.path.join(runner.ROOT, "build", "unit", "control_regs_restore"))
args = parser.parse_args()
runner.require()
os.makedirs(args.build, exist_ok=True)

here = os.path.dirname(os.path.abspath(__file__))
files = runner.sources("control_regs", "sync_2ff", "reset_sync")
if args.rtl:
    files[0] = os.path.abspath(args.rtl)
binary = os.path.join(args.build, "restore.vvp")
if not runner.compile_bench([os.path.join(here, "tb_restore.v"), *files], binary):
    sys.exit("FAIL restore: compile")

random.seed(1)
trials = [(random.uniform(0.0, 20.0), random.uniform(0.0, 400.0)) for _ in range(args.trials)]


def trial(point):
    phase, offset = point
    result = runner.simulate(binary, args.build, ["+phase=%.3f" % phase, "+offset=%.3f" % offset])
    found = dict(re.findall(r"^RESTORE (\w+) ([0-9.]+)$", result.stdout, re.M))
    if set(found) != {"control", "core"}:
        sys.exit("FAIL restore: no figures at phase %.3f, offset %.3f\n%s" % (phase, offset, result.stderr))
    return float(found["control"]), float(found["core"])


with ThreadPoolExecutor(args.threads) as pool:
    figures = list(pool.map(trial, trials))
control = max(figure[0] for figure in figures)
core = max(figure[1] for figure in figures)
print("restore: %d trials, config_done at most %.2f control cycles after a control reset, %.2f after a core reset"
      % (len(figures), control, core))
passed = control < LIMIT and core < LIMIT
print("restore: %s" % ("PASS" if passed else "FAIL, limit %.0f cycles" % LIMIT))
sys.exit(0 if passed else 1)
