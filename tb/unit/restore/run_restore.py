#!/usr/bin/env python3
"""Run the restore domain unit tests, or the planted testbench faults."""

import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys
import time

# name, variants, oscillator, further options
TESTS = [
    ("dac_model", "-", "fast"),
    ("normal_updates", "AB", "fast"),
    ("normal_updates", "A", "slow"),
    ("clamp", "AB", "fast"),
    ("restore_reach", "AB", "slow"),
    ("restore_reach", "AB", "slow", "+window=10"),
    ("good_dropped", "AB", "fast"),
    ("clock_rule", "AB", "slow"),
    ("returned_codes", "AB", "fast"),
    ("step_limit", "AB", "fast"),
    ("dp_reset", "AB", "fast"),
    ("ctrl_reset", "AB", "fast"),
    ("osc_power_on", "AB", "slow"),
    ("events", "AB", "fast"),
    ("event_clear_same_cycle", "AB", "ctrl"),
    ("update_meets_restore", "AB", "fast"),
    ("variant_b", "B", "fast"),
]

# planted fault, test, variant, oscillator, error line that must appear
FAULTS = [
    ("dac_limit_plus_one", "dac_model", "-", "fast", r"step one over the limit not flagged"),
    ("dac_order_descending", "normal_updates", "A", "fast", r"dac\d order: channel"),
    ("dac_frame_short", "normal_updates", "A", "fast", r"frame timing: SYNC_N low for 50 cycles"),
    ("expect_unclamped", "clamp", "A", "fast", r"unexpected LDAC codes"),
    ("budget_short", "restore_reach", "A", "slow", r"over the budget"),
    ("plan_short", "restore_reach", "A", "slow", r"more than the planned"),
    ("settle_long", "restore_reach", "A", "slow", r"before the DAC settled"),
    ("clock_rule_one_branch", "clock_rule", "A", "slow", r"supervisor events is"),
    ("return_idle", "returned_codes", "A", "fast", r"returned codes.*DAC holds"),
    ("phantom_strict", "returned_codes", "A", "fast", r"returned codes with no request"),
    ("drop_ignored", "dp_reset", "A", "fast", r"update \w+, expected \w+"),
    ("ready_inverted", "normal_updates", "A", "fast", r"dp port ready during a reset"),
    ("irq_enable_ignored", "events", "A", "fast", r"host_irq_n"),
    ("sweep_reversed", "event_clear_same_cycle", "A", "ctrl", r"LOST_REF0 reads \d with the event in cycle"),
    ("race_flag_inverted", "update_meets_restore", "A", "fast", r"on the bus but reported"),
    ("ctrl_ready_inverted", "ctrl_reset", "A", "fast", r"ctrl port ready during a reset"),
    ("ramp_count_plus_one", "restore_reach", "A", "slow", r"ramp updates is 3, expected 4"),
    ("clock_seen_short", "clock_rule", "A", "slow", r"clock rule tripped"),
    ("ldac_unseen", "normal_updates", "B", "fast", r"expected LDAC .* never seen"),
    ("settings_reset_expected", "ctrl_reset", "B", "fast", r"GOOD_MARGIN is 7000, expected 6492"),
    ("b_idle_swapped", "variant_b", "B", "fast", r"dac0 pins not idle .* in B"),
]


def binary_for(build, variant):
    if variant == "-":
        return pathlib.Path(build) / "dac.vvp"
    return pathlib.Path(build) / variant / "Vtb"


def run_one(job):
    build, test, variant, osc, extra, fault, timeout = job
    binary = binary_for(build, variant)
    tag = f"{test}-{variant}-{osc}" + extra.replace("+", "-").replace("=", "") + (f"-{fault}" if fault else "")
    log = pathlib.Path(build) / "logs" / f"{tag}.log"
    args = ([] if variant != "-" else ["vvp", "-n"]) + [str(binary), f"+test={test}", f"+osc={osc}"]
    args += extra.split()
    if fault:
        args.append(f"+fault={fault}")
    start = time.time()
    if not binary.exists():
        return job, False, f"no binary {binary}", "", 0.0
    try:
        result = subprocess.run(args, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=timeout,
                                text=True, errors="replace")
        output, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as error:
        output = error.stdout if isinstance(error.stdout, str) else (error.stdout or b"").decode(errors="replace")
        output += f"\nrun_restore: killed after {timeout} s\n"
        code = -1
    log.write_text(output, encoding="utf-8")
    verdicts = re.findall(r"^TEST \S+ (?:[AB] )?(PASS|FAIL)$", output, re.M)
    errors = [line.strip() for line in output.splitlines() if line.startswith("ERROR:")]
    passed = verdicts == ["PASS"] and code == 0 and not errors
    if passed:
        detail = "PASS"
    elif not verdicts:
        detail = f"no verdict (exit {code}) {errors[0] if errors else output.strip().splitlines()[-1:]}"
    else:
        detail = f"FAIL {errors[0] if errors else ''}"
    return job, passed, detail, "\n".join(errors), time.time() - start


def run_jobs(jobs, workers):
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        for job, passed, detail, errors, seconds in pool.map(run_one, jobs):
            build, test, variant, osc, extra, fault, timeout = job
            name = " ".join(part for part in (test, variant, osc, extra, f"+fault={fault}" if fault else "") if part)
            print(f"run_restore: {name:52s} {seconds:6.1f} s  {detail}", flush=True)
            results[(test, variant, osc, extra, fault)] = (passed, detail, errors)
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--mode", choices=["test", "break"], default="test")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    arguments = parser.parse_args()
    (pathlib.Path(arguments.build) / "logs").mkdir(parents=True, exist_ok=True)

    if arguments.mode == "test":
        jobs = [(arguments.build, entry[0], variant, entry[2], entry[3] if len(entry) > 3 else "", "", arguments.timeout)
                for entry in TESTS for variant in entry[1]]
        results = run_jobs(jobs, arguments.jobs)
        failures = [(key, detail) for key, (passed, detail, _) in results.items() if not passed]
        for (test, variant, osc, extra, _), detail in failures:
            print(f"run_restore: FAILED {test} {variant} {osc} {extra}: {detail}")
        print(f"run_restore: {len(results) - len(failures)} of {len(results)} runs passed, "
              f"{'PASS' if not failures else 'FAIL'}")
        return 1 if failures else 0

    # a fault counts as caught only if its test passes without it and fails with the expected error
    clean = sorted({(test, variant, osc) for _, test, variant, osc, _ in FAULTS})
    jobs = [(arguments.build, test, variant, osc, "", "", arguments.timeout) for test, variant, osc in clean]
    jobs += [(arguments.build, test, variant, osc, "", fault, arguments.timeout)
             for fault, test, variant, osc, _ in FAULTS]
    results = run_jobs(jobs, arguments.jobs)
    missed = 0
    for fault, test, variant, osc, pattern in FAULTS:
        clean_passed = results[(test, variant, osc, "", "")][0]
        faulted_passed, _, errors = results[(test, variant, osc, "", fault)]
        if not clean_passed:
            verdict = "NOT SHOWN, the test fails without the fault"
        elif faulted_passed:
            verdict = "MISSED, the test passes with the fault"
        elif not re.search(pattern, errors):
            verdict = f"MISSED, failed without the error /{pattern}/"
        else:
            verdict = "caught"
        if verdict != "caught":
            missed += 1
        print(f"run_restore: fault {fault:24s} in {test} {variant}: {verdict}")
    print(f"run_restore: {len(FAULTS) - missed} of {len(FAULTS)} planted faults caught, "
          f"{'PASS' if missed == 0 else 'FAIL'}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
