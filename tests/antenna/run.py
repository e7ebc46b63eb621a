#!/usr/bin/env python3
import os
import subprocess
import sys

here = os.path.dirname(os.path.abspath(__file__))
root = os.path.dirname(os.path.dirname(here))
out = os.path.join(root, "build", "tests", "antenna")
os.makedirs(out, exist_ok=True)
subprocess.run([os.environ.get("PYTHON_EXE", "python3"), os.path.join(here, "make_cases.py"), out],
               check=True)

# a diode counts only from the metal that joins it
expected = {"no_diode": 1, "diode_metal1": 0, "diode_metal2": 1}
failed = 0
for name, status in expected.items():
    result = subprocess.run([sys.executable, os.path.join(root, "scripts", "antenna_gds.py"),
                             os.path.join(out, f"{name}.gds"), os.path.join(out, name)],
                            capture_output=True, text=True)
    print(result.stdout + result.stderr, end="")
    verdict = "as expected" if result.returncode == status else "WRONG"
    print(f"antenna test {name}: status {result.returncode}, expected {status}, {verdict}")
    if result.returncode != status:
        failed += 1
    if status == 1 and "Ant.b_Metal1        1\n" not in result.stdout:
        print(f"antenna test {name}: no Ant.b_Metal1 violation reported")
        failed += 1
print("antenna tests: PASS" if failed == 0 else "antenna tests: FAIL")
sys.exit(1 if failed else 0)
