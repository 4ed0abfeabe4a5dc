#!/usr/bin/env python3
"""Capture testbench runner"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time


def simulator_command(build, simulator, variant, bench):
    if simulator == "icarus":
        return ["vvp", "-n", os.path.join(build, f"{bench}_{variant.lower()}.vvp")]
    return [os.path.join(build, f"verilator_{variant.lower()}", f"V{bench}")]


def first_error(log_text):
    for line in log_text.splitlines():
        if line.startswith("ERROR") or "%Error" in line or "VVP ERROR" in line:
            return line.strip()
    return "no ERROR line in the log"


def is_fault_argument(argument):
    return argument.startswith("+rtl_fault=") or argument.startswith("+fault_")


def baseline_of(case):
    # A fault planted in the RTL is shown only against the same run without it, which must pass
    name, simulator, variant, bench, plusargs, expect = case
    if expect is None or not any(argument.startswith("+rtl_fault=") for argument in plusargs):
        return None
    kept = [argument for argument in plusargs if not is_fault_argument(argument)]
    return (name + "_baseline", simulator, variant, bench, kept, None)


def run_case(case, build, log_dir, time_limit):
    name, simulator, variant, bench, plusargs, expect = case
    log_path = os.path.join(log_dir, f"{name}_{simulator}_{variant}.log")
    command = simulator_command(build, simulator, variant, bench) + plusargs
    start = time.time()

    # Write the log as the run goes, so that a long run can be followed
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, text=True)
            try:
                code = process.wait(timeout=time_limit)
            except subprocess.TimeoutExpired:
                process.kill()
                process.wait()
                log.write(f"\nERROR runner: no end after {time_limit} s\n")
                code = -1
        except OSError as error:
            log.write(f"ERROR runner: cannot start {command[0]}: {error}\n")
            code = -1
    elapsed = time.time() - start
    with open(log_path) as log:
        text = log.read()

    passed_line = re.search(r"^PASS tb_", text, re.MULTILINE) is not None
    if expect is None:
        ok = code == 0 and passed_line
        detail = "" if ok else first_error(text)
    else:
        match = re.search(f"^.*{expect}.*$", text, re.MULTILINE)
        ok = code != 0 and not passed_line and match is not None
        detail = f"caught: {match.group(0).strip()}" if ok else f"not caught (exit {code}, looked for '{expect}')"
    return name, simulator, variant, ok, elapsed, detail, log_path


def main():
    parser = argparse.ArgumentParser(description="Run capture testbench cases in parallel")
    parser.add_argument("--build", required=True)
    parser.add_argument("--cases", required=True, help="case list file")
    parser.add_argument("--label", default="capture-test")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--time-limit", type=int, default=900)
    parser.add_argument("--only", default="", help="run only cases whose name contains this")
    args = parser.parse_args()

    # Read the case list: name, simulator, variants, bench, expected pattern or -, plusargs
    cases = []
    with open(args.cases) as listing:
        for number, line in enumerate(listing, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) < 5:
                print(f"{args.label}: {args.cases}:{number}: cannot parse '{line}'")
                print(f"FAIL {args.label}")
                return 1
            name, simulator, variants, bench, expect = fields[:5]
            if args.only and args.only not in name:
                continue
            for variant in variants.split(","):
                cases.append((name, simulator, variant, bench, fields[5:], None if expect == "-" else expect))
    if not cases:
        print(f"{args.label}: no cases to run")
        print(f"FAIL {args.label}")
        return 1

    log_dir = os.path.join(args.build, "logs", args.label)
    os.makedirs(log_dir, exist_ok=True)

    # Run each distinct baseline once, beside the cases
    baselines = {}
    for case in cases:
        baseline = baseline_of(case)
        if baseline is not None:
            key = (baseline[1], baseline[2], baseline[3], tuple(baseline[4]))
            baselines.setdefault(key, baseline)
    runs = cases + list(baselines.values())

    print(f"{args.label}: {len(runs)} runs ({len(baselines)} of them baselines of planted faults), "
          f"{args.jobs} at a time, logs in {log_dir} as they run")
    sys.stdout.flush()

    failures = []
    results = {}
    done = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_case, run, args.build, log_dir, args.time_limit): run for run in runs}
        for future in concurrent.futures.as_completed(futures):
            name, simulator, variant, ok, elapsed, detail, log_path = future.result()
            results[name, simulator, variant] = (ok, log_path)
            done += 1
            state = "PASS" if ok else "FAIL"
            note = f" {detail}" if detail else ""
            print(f"{args.label}: [{done}/{len(runs)}] {name} {variant} {simulator} {state} ({elapsed:.0f} s){note}")
            sys.stdout.flush()
            if not ok:
                failures.append(f"{name} {variant} {simulator}: {detail} ({log_path})")

    # A fault whose run fails without it is not shown
    for case in cases:
        baseline = baseline_of(case)
        if baseline is None:
            continue
        key = (baseline[1], baseline[2], baseline[3], tuple(baseline[4]))
        ok, log_path = results[baselines[key][0], baseline[1], baseline[2]]
        if not ok:
            failures.append(f"{case[0]} {case[2]} {case[1]}: not shown, the run without the fault fails ({log_path})")
            print(f"{args.label}: {case[0]} {case[2]} not shown, the run without the fault fails")

    passed = sum(1 for ok, _ in results.values() if ok)
    print(f"{args.label}: {passed} of {len(runs)} runs passed")
    for failure in failures:
        print(f"{args.label}: failed {failure}")
    print(f"{'PASS' if not failures else 'FAIL'} {args.label}")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
