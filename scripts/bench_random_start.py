#!/usr/bin/env python3
"""Run every bench run of design.json on the RTL from random start states, assertions on."""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_models import write_models  # noqa: E402

ICG_MODEL = "tb/cells/ICGx1_ASAP7_75t_R.sv"


def file_list(design, root, out):
    # The clock gate has a model of the bench's own. Other kit cells in the RTL take the platform's.
    bench = design["bench"]
    names = design["files"] + [ICG_MODEL] + bench["files"]
    files = [os.path.join(root, name) for name in names]
    cells = os.path.join(out, "cells.v")
    os.makedirs(out, exist_ok=True)
    if write_models([os.path.join(root, name) for name in design["files"]], cells,
                    exclude=[os.path.basename(ICG_MODEL)[:-3]]):
        files.insert(0, cells)
    return files


def patch_copy(files, sed_script, out):
    # a bad-input case edits a copy of the RTL, never the sources
    copy_dir = os.path.join(out, "rtl_copy")
    os.makedirs(copy_dir, exist_ok=True)
    patched = []
    for path in files:
        if "/rtl/" not in path:
            patched.append(path)
            continue
        target = os.path.join(copy_dir, os.path.basename(path))
        with open(target, "w") as handle:
            subprocess.run(["sed", "-f", sed_script, path], stdout=handle, check=True)
        patched.append(target)
    return patched


def run_one(command, log):
    with open(log, "w") as handle:
        status = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = open(log, errors="replace").read()
    failures = len(re.findall(r"assertion failed|ProcAssertFail|Assertion failed", text))
    passed = status == 0 and re.search(r"^BENCH PASS", text, re.M) is not None
    return status, failures, passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--simulator", required=True,
                        help="command with {files}, {top}, {start} and {dut}")
    parser.add_argument("--starts", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--rtl-sed", help="sed script applied to a copy of the RTL")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    root = os.getcwd()
    design = json.load(open(args.design))
    files = file_list(design, root, args.out)
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        print(f"CHECK bench_random_start: FAIL cannot run: missing {' '.join(missing)}")
        return 2

    os.makedirs(args.out, exist_ok=True)
    if args.rtl_sed:
        files = patch_copy(files, args.rtl_sed, args.out)
    list_path = os.path.join(args.out, "files.f")
    with open(list_path, "w") as handle:
        handle.write("\n".join(files) + "\n")

    runs = []
    for plusargs in design["bench"]["plusargs"]:
        name = ",".join(word.lstrip("+") for word in plusargs.split())
        for start in range(1, args.starts + 1):
            command = args.simulator.format(files=shlex.quote(list_path), top=design["bench"]["top"],
                                            start=start, dut=design["top"])
            # as the sign-off runs the bench, at the first clock's period
            command += f" {plusargs} +period_ns={design['clocks'][0]['period_ns']}"
            log = os.path.join(args.out, f"{name}.start{start}.log")
            runs.append((name, start, command, log))

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda run: run_one(run[2], run[3]), runs))

    failed = 0
    assertion_total = 0
    for (name, start, _command, log), (status, failures, passed) in zip(runs, results):
        assertion_total += failures
        verdict = "pass" if passed and failures == 0 else "FAIL"
        if verdict == "FAIL":
            failed += 1
        print(f"{name:32s} start {start}  exit {status}  assertions failed {failures:4d}  {verdict}")

    summary = (f"{len(runs)} runs ({len(design['bench']['plusargs'])} bench runs from {args.starts} random "
               f"start states), {failed} failed, {assertion_total} assertion failures")
    if failed:
        print(f"CHECK bench_random_start: FAIL {summary}")
        return 1
    print(f"CHECK bench_random_start: PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
