#!/usr/bin/env python3
"""Runs the named check steps in order and prints one line for each."""

import argparse
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

STEPS = {
    "model": ["python3", "tests/test_model.py"],
    "decode_math": ["bash", "tests/decode_math/run.sh"],
    "decoder_unit": ["bash", "tests/decoder_unit/run.sh"],
    "datapath": ["make", "-C", "tests/datapath"],
    "control": ["bash", "tests/control/run.sh"],
    "registers": ["make", "-C", "tests/registers"],
    "decoders_2": ["bash", "tests/bench/run_d2.sh"],
    "overrun": ["bash", "tests/overrun/run.sh"],
    "xcheck": ["bash", "tests/xcheck/run.sh"],
    "power_up": ["bash", "tests/power_up/run.sh"],
    "reset_bypass": ["bash", "tests/reset_bypass/run.sh"],
    "clock_cells": ["bash", "tests/clock_cells/run.sh"],
    "signoff_function": ["signoff", "run", "signoff/fec_decoder.toml", "--only", "lock,design,bench,coverage,mutants",
                         "-j", "8", "--out", "build/signoff/function"],
    "global_place": ["make", "global-place"],
    "check_floorplan": ["make", "check-floorplan"],
    "xcheck_placed": ["make", "check-xcheck-placed"],
    "early": ["make", "early"],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("steps", nargs="+", choices=STEPS)
    arguments = parser.parse_args()

    logs = ROOT / "build" / "checks"
    logs.mkdir(parents=True, exist_ok=True)
    passed = failed = 0
    for name in arguments.steps:
        log = logs / f"{name}.log"
        start = time.time()
        with log.open("w") as output:
            result = subprocess.run(STEPS[name], cwd=ROOT, stdout=output, stderr=subprocess.STDOUT)
        minutes = (time.time() - start) / 60
        text = log.read_text(errors="replace").splitlines()
        if result.returncode == 0:
            passed += 1
            print(f"PASS {name} ({minutes:.1f} min): {text[-1] if text else ''}", flush=True)
        else:
            failed += 1
            print(f"FAIL {name} ({minutes:.1f} min, exit {result.returncode}), last lines of {log.relative_to(ROOT)}:")
            print("\n".join("    " + line for line in text[-25:]), flush=True)

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
