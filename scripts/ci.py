#!/usr/bin/env python3
"""Runs the checks of every landing and prints one closing line of counts."""

import argparse
import subprocess
import sys
import time

STEPS = [
    ("model", ["python3", "-m", "pytest", "-q", "tests"]),
    ("function", ["signoff", "run", "signoff/fcib_tx.toml", "--only", "lock,design,bench,coverage,mutants",
                  "--out", "build/signoff/ci-function"]),
    ("placement", ["make", "detail"]),
    ("floorplan", ["make", "check-floorplan"]),
    ("equivalence", ["make", "equivalence"]),
    ("simulation", ["make", "xcheck", "scancheck", "randomstart", "port-compare"]),
    ("own-benches", ["make", "snapshot-reset", "xfer-fields", "ring-reset", "send-credit", "testmode-assert",
                     "own-cases"]),
    ("early", ["signoff", "run", "signoff/fcib_tx.toml", "--early", "build/fcib_tx/3_4_detail.def",
               "--out", "build/signoff/ci-early"]),
    ("eco-patches", ["make", "eco-tree", "eco-synth"]),
    ("eco-function", ["signoff", "run", "signoff/fcib_tx_eco1.toml", "--only", "lock,design,bench",
                      "--out", "build/signoff/ci-eco1-function"]),
    ("eco-early", ["signoff", "run", "signoff/fcib_tx_eco1.toml", "--early", "build/fcib_tx_eco1/1_synth.v",
                   "--out", "build/signoff/ci-eco1-early"]),
    ("fast-tree", ["make", "fast-tree"]),
    ("fast-function", ["signoff", "run", "signoff/fcib_tx_fast.toml", "--only", "lock,design,bench",
                       "--out", "build/signoff/ci-fast-function"]),
    ("fast-placement", ["make", "fast-detail"]),
    ("fast-early", ["signoff", "run", "signoff/fcib_tx_fast.toml", "--early", "build/fcib_tx_fast/3_4_detail.def",
                    "--out", "build/signoff/ci-fast-early"]),
    ("wide-tree", ["make", "wide-tree"]),
    ("wide-function", ["signoff", "run", "signoff/fcib_tx_wide.toml", "--only", "lock,design,bench",
                       "--out", "build/signoff/ci-wide-function"]),
    ("wide-placement", ["make", "wide-detail", "wide-check-floorplan"]),
    ("wide-early", ["signoff", "run", "signoff/fcib_tx_wide.toml", "--early", "build/fcib_tx_wide/3_4_detail.def",
                    "--out", "build/signoff/ci-wide-early"]),
    ("revb-placement", ["make", "revb-detail", "revb-scan-plan"]),
    ("revb-early", ["signoff", "run", "signoff/fcib_tx_revb.toml", "--early", "build/fcib_tx_revb/3_4_detail.def",
                    "--out", "build/signoff/ci-revb-early"]),
    ("hold-budget", ["python3", "-m", "pytest", "-q", "scripts/test_hold_buffers.py"]),
    ("clock-tree-check", ["python3", "-m", "pytest", "-q", "scripts/test_clock_tree_check.py"]),
    ("netlist-copy", ["python3", "-m", "pytest", "-q", "scripts/test_netlist_copy.py"]),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", help="run these steps alone")
    args = parser.parse_args()
    passed = 0
    failed = []
    for name, command in STEPS:
        if args.only and name not in args.only:
            continue
        print(f"== {name}: {' '.join(command)}", flush=True)
        start = time.time()
        result = subprocess.run(command)
        took = time.time() - start
        if result.returncode == 0:
            passed += 1
            print(f"== {name}: passed in {took:.0f} s", flush=True)
        else:
            failed.append(name)
            print(f"== {name}: FAILED (exit {result.returncode}) in {took:.0f} s", flush=True)
    if failed:
        print("failed steps: " + ", ".join(failed))
    print(f"{passed} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
