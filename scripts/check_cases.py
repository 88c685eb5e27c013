#!/usr/bin/env python3
# Bad cases of the checks

import os
import subprocess
import sys

from checklib import BUILD, ROOT

# Script, arguments, expected exit code (1 a miss, 2 a check that cannot run), words the output must hold
CASES = [
    ("scan_shift.py", ["--netlist", "tests/cases/scan_enable_tied.v"], 1, "chain 3: "),
    ("scan_shift.py", ["--netlist", "tests/cases/absent.v"], 2, "netlist not found"),
    ("reset_outputs.py", ["--view", "netlist", "--netlist", "tests/cases/reset_unknown_valid.v"], 1,
     "unknown_control_outputs_netlist"),
    ("cell_usage.py", ["--def", "tests/cases/usage_slvt_heavy.def"], 1, "slvt_pct 66.7% is above 35.0%"),
    ("clock_tree.py", ["--def", "tests/cases/usage_slvt_heavy.def", "--spef", "tests/cases/absent.spef"], 2,
     "absent.spef not found"),
    ("lane_skew.py", ["--def", "tests/cases/usage_slvt_heavy.def", "--spef", "tests/cases/absent.spef"], 2,
     "absent.spef not found"),
]

passed = 0
failed = 0
environment = dict(os.environ, CHECK_BUILD=str(BUILD / "cases"))
for script, arguments, code, words in CASES:
    name = f"{script} {' '.join(arguments)}"
    print(f"case: {name}", flush=True)
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / script), *arguments], cwd=ROOT, env=environment,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1800)
    if result.returncode == code and words in result.stdout:
        passed += 1
        print(f"case: failed as expected (exit {code})", flush=True)
    else:
        failed += 1
        print(result.stdout[-2000:])
        print(f"case: expected exit {code} with '{words}', got exit {result.returncode}", flush=True)
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
