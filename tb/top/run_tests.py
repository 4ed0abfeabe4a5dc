#!/usr/bin/env python3
"""Run the top-level testbench scenarios and print one line per result."""

import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys
import time

# Pin-to-pin latency of the Deterministic latency section with t_launch = 0:
# RELEASE_OFFSET 30 + canceller 10 (Datapath RTL section) + 10.25 + parity 1
LATENCY_CENTI_CYCLES = 5125

# Name, variants in the short run, plusargs of the short run, plusargs of the full run
TESTS = [
    ("bringup_traffic", "AB", ["+run_mf=3", f"+latency_centi={LATENCY_CENTI_CYCLES}"],
     ["+run_mf=40", f"+latency_centi={LATENCY_CENTI_CYCLES}"]),
    ("short_frames", "AB", ["+run_mf=2"], ["+run_mf=8"]),
    ("link_drop", "AB", ["+run_mf=2"], ["+run_mf=8"]),
    ("tag_wrap", "AB", ["+run_mf=2"], ["+run_mf=8"]),
    ("domain_resets", "AB", ["+run_mf=2"], ["+run_mf=6"]),
    ("pll_relock", "AB", ["+run_mf=2"], ["+run_mf=8"]),
    ("sysref_glitch", "AB", [], []),
    ("register_bus", "AB", [], []),
    ("arrival_margin", "AB", ["+run_mf=2", "+asic_offset_ps=9100", "+skew_max_centi_ui=300"],
     ["+run_mf=8", "+asic_offset_ps=9100", "+skew_max_centi_ui=300"]),
    ("reference_crc", "", [], []),
    ("capture", "AB", [], []),
    ("irq_reference_lost", "AB", [], []),
    ("host_read_cut", "AB", [], []),
    ("capture_trigger_refused", "AB", [], []),
    ("capture_status_bits", "AB", [], []),
    ("sysref_move_count", "AB", [], []),
    ("sysref_arm_clears_loaded", "AB", [], []),
    ("sysref_period_4", "", [], ["+test=sysref_glitch", "+sysref_mf=4"]),
    ("sysref_period_3", "B", ["+test=sysref_glitch", "+sysref_mf=3"], ["+test=sysref_glitch", "+sysref_mf=3"]),
    ("restore_lost_reference", "", [], []),
    ("step_limit_lowered", "", [], []),
    ("closed_loop_harness", "AB", ["+run_mf=6"], ["+run_mf=40"]),
    ("closed_loop_cold", "AB", ["+closed_run_us=450"], ["+closed_run_us=3000"]),
    ("closed_loop_standin", "", [], ["+closed_run_us=1500"]),
    ("closed_loop_trigger", "AB", ["+closed_run_us=600", "+leakage_step_us=580"],
     ["+closed_run_us=600", "+leakage_step_us=580"]),
    ("closed_loop_trigger_lost", "AB", ["+test=closed_loop_trigger", "+closed_run_us=600", "+power_drop_us=580"],
     ["+test=closed_loop_trigger", "+closed_run_us=600", "+power_drop_us=580"]),
    ("closed_loop_trigger_load", "AB", ["+closed_run_us=600"], ["+closed_run_us=600"]),
    ("auto_cold_cut_lost_reference", "AB", ["+closed_run_us=4500", "+timeout_us=5500"],
     ["+pins_goal=converged", "+closed_run_us=20000", "+timeout_us=22000"]),
    ("auto_off_clears_status", "AB", ["+closed_run_us=1000"], ["+closed_run_us=1000"]),
]

# From cold for 26 ms with a load change, one run per variant, outside CI
CLOSED_FULL = ("closed_loop_full", "AB", ["+closed_run_us=26000", "+load_step_us=12000", "+timeout_us=40000"])

# Each check must reject its planted fault: name, variant, plusargs, what the log must show
CANARIES = [
    ("checker_canary", "A", ["+test=bringup_traffic", "+run_mf=3", "+corrupt_expected=1500"],
     [r"corrupted on purpose", r"ERROR: word \d+ T0: got"]),
    ("closed_canary_code", "A", ["+test=closed_loop_harness", "+run_mf=3", "+closed_fault=code",
                                 "+closed_fault_us=200"],
     [r"applied to the analog path on purpose", r"ERROR: word \d+ T0: got"]),
    ("closed_canary_sample", "B", ["+test=closed_loop_harness", "+run_mf=3", "+closed_fault=sample",
                                   "+closed_fault_us=200"],
     [r"corrupted on purpose", r"ERROR: word \d+ T0: got"]),
    ("closed_canary_issue", "A", ["+test=closed_loop_standin", "+closed_run_us=350", "+closed_fault=issue"],
     [r"one code off on purpose", r"ERROR: closed loop: branch 0: issued codes", r"ERROR: closed loop: DAC 0: LDAC"]),
]

FULL_SEEDS = [1, 2, 3]

# Runs of the short mode that take about twice as long as any other
LONG = {"auto_cold_cut_lost_reference", "register_bus"}



def run_one(job):
    name, variant, args, build, timeout, expect = job
    binary = pathlib.Path(build) / variant / "Vtb"
    log = pathlib.Path(build) / variant / f"{name}.log"
    start = time.time()
    if not binary.exists():
        return name, variant, False, f"no binary {binary}", 0.0
    try:
        result = subprocess.run([str(binary)] + args, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=timeout, text=True)
        output = result.stdout
        code = result.returncode
    except subprocess.TimeoutExpired as error:
        output = error.stdout.decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
        output += f"\nrun_tests: killed after {timeout} s\n"
        code = -1
    log.write_text(output, encoding="utf-8")
    seconds = time.time() - start
    verdicts = re.findall(r"^TEST \S+ [AB] (PASS|FAIL)", output, re.M)
    first_error = next((line for line in output.splitlines() if "ERROR:" in line), "")
    if expect:
        ok = verdicts == ["FAIL"] and all(re.search(pattern, output) for pattern in expect)
        detail = "planted fault caught" if ok else "planted fault NOT caught"
    else:
        ok = verdicts == ["PASS"] and code == 0
        if ok:
            detail = "PASS"
        elif not verdicts:
            detail = f"no verdict (exit {code}) {first_error}"
        else:
            detail = f"FAIL {first_error.strip()}"
    return name, variant, ok, detail, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", choices=["short", "full"], default="short")
    parser.add_argument("--build", default="build/tb_top")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--variants", default="AB")
    parser.add_argument("--tests", default="", help="comma-separated names, default all")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--closed-full", action="store_true", help="run only the full closed-loop runs")
    args = parser.parse_args()

    common = ["+skew_max_centi_ui=250", "+drift_ppm=40"]
    print(f"run_tests: bringup_traffic expects a pin-to-pin latency of {LATENCY_CENTI_CYCLES / 100:.2f} dp_clk cycles")

    wanted = set(filter(None, args.tests.split(",")))
    seeds = [args.seed] if args.mode == "short" else FULL_SEEDS
    jobs = []
    if args.closed_full:
        name, variants, extra = CLOSED_FULL
        for variant in variants:
            if variant in args.variants:
                jobs.append((name, variant, [f"+test={name}", f"+seed={args.seed}"] + extra + common,
                             args.build, 14400, None))
    for name, variants, short_args, full_args in [] if args.closed_full else TESTS:
        if wanted and name not in wanted:
            continue
        extra = short_args if args.mode == "short" else full_args
        for variant in variants if args.mode == "short" else "AB":
            if variant not in args.variants:
                continue
            for seed in seeds:
                label = name if len(seeds) == 1 else f"{name}.s{seed}"
                timeout = 900 if args.mode == "short" else 7200
                test = [] if any(a.startswith("+test=") for a in extra) else [f"+test={name}"]
                plusargs = test + [f"+seed={seed}"] + extra + common
                jobs.append((label, variant, plusargs, args.build, timeout, None))
    if not args.closed_full and (not wanted or "selftest" in wanted):
        jobs.insert(0, ("selftest", "selftest", ["+skew_max_centi_ui=0", f"+seed={args.seed}"], args.build, 300, None))
    for name, variant, extra, expect in [] if args.closed_full else CANARIES:
        if (not wanted or name in wanted) and variant in args.variants:
            jobs.append((name, variant, extra + [f"+seed={args.seed}"] + common, args.build, 900, expect))

    # Start the longest runs first
    jobs.sort(key=lambda job: job[0] not in LONG)

    print(f"run_tests: {len(jobs)} runs, {args.jobs} at a time")
    passed = failed = 0
    start = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, job) for job in jobs]
        for future in concurrent.futures.as_completed(futures):
            name, variant, ok, detail, seconds = future.result()
            status = "pass" if ok else "FAIL"
            print(f"  {status}  {name:22s} {variant}  {seconds:6.1f} s  {detail}", flush=True)
            passed += ok
            failed += not ok
    print(f"run_tests: {time.time() - start:.0f} s wall, logs in {args.build}/<variant>/<test>.log")
    print(f"{passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 else 1)


if __name__ == "__main__":
    main()
