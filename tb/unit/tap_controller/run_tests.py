#!/usr/bin/env python3
"""Generate the model's traces and replay them into the tap controller."""

import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys
import time

# case, variants, CI length (ms), full length (ms)
CASES = [
    ("cold", "AB", 3.0, 20.0),
    ("lostref", "AB", {"A": 13.0, "B": 9.0}, {"A": 20.0, "B": 16.0}),
    ("lostref-change", "AB", {"A": 13.0, "B": 9.0}, {"A": 20.0, "B": 16.0}),
    ("divergence", "AB", {"A": 13.0, "B": 9.0}, {"A": 20.0, "B": 16.0}),
    ("digital", "AB", {"A": 13.0, "B": 9.0}, {"A": 20.0, "B": 16.0}),
    ("limit", "AB", {"A": 7.0, "B": 4.0}, 12.0),
    ("dpreset", "AB", 4.0, 8.0),
    ("dither0", "AB", {"A": 8.0, "B": 5.0}, 12.0),
    ("window64", "AB", 2.5, 8.0),
    ("window1024", "AB", 4.0, 20.0),
    ("lostref-measure", "AB", 1.5, {"A": 16.0, "B": 12.0}),
    ("lostref-ramp", "AB", {"A": 3.5, "B": 2.0}, {"A": 16.0, "B": 12.0}),
    ("lostref-track", "AB", {"A": 5.5, "B": 3.6}, 12.0),
    ("lostref-measure-64", "AB", 1.0, {"A": 16.0, "B": 12.0}),
    ("lostref-ramp-64", "AB", {"A": 2.5, "B": 1.6}, {"A": 16.0, "B": 12.0}),
    ("lostref-track-64", "AB", {"A": 4.3, "B": 3.5}, 12.0),
    ("lostref-close-64", "AB", 1.0, {"A": 16.0, "B": 12.0}),
    ("hold", "AB", 1.5, {"A": 12.0, "B": 8.0}),
    ("load", "AB", {"A": 13.0, "B": 9.0}, {"A": 20.0, "B": 16.0}),
]

# planted port fault, case, variant, error that must appear
FAULTS = [
    ("readback_dropped", "cold", "A", r"no return_request transfer|no return request came"),
    ("measure_code", "cold", "B", r"update code 0 is \d+, expected \d+"),
    ("precancel_adapt", "cold", "A", r"cfg adapt is 1, expected 0"),
    ("ramp_limit", "cold", "B", r"update limit is \d+, expected \d+"),
    ("track_good", "cold", "B", r"good code 2 is"),
    ("cause_swapped", "lostref", "B", r"restore cause is 1, expected 0"),
    ("load_coefficient", "lostref", "B", r"cfg load 3 I is"),
    ("remeasure_phase", "lostref", "B", r"status after .*: phase is 5, expected 6"),
    ("snap_start_dropped", "cold", "A", r"no snap_start transfer"),
    ("schedule_miss", "lostref", "B", r"schedule_miss is set"),
    ("update_count", "cold", "B", r"update_count is"),
    ("window_after_reset", "dpreset", "A", r"est_window_log2 is \d+ at det_valid"),
    ("trigger_bypass_late", "lostref", "B", r"cfg transfer (at slot \d+, expected exactly at|in) slot \d+ \(detect slot \+ 6\)"),
    ("snap_first_late", "cold", "A", r"snap_start snap_first is \d+, expected \d+"),
    ("early_load_dropped", "lostref-close-64", "B", r"no cfg transfer in slot \d+ \(act slot\)"),
]

# planted differences in a recorded trace, case, and the report that the replay into the model must give
PLANTS = [
    ("code", "cold", r"actions differ: code 3"),
    ("status", "cold", r"status differs: residual"),
    ("drop-readback", "cold", r"actions differ"),
    ("act-slot", "cold", r"act slot is"),
    ("snapshot-window", "cold", r"snapshot of windows from slot"),
    ("early-load", "lostref-close-64", r"early load differs: coefficient 0 I"),
    ("drop-early-load", "lostref-close-64", r"no early load is recorded"),
]


TOLERANCE = None
STATUS_TOLERANCE = None


def length(entry, variant):
    return entry[variant] if isinstance(entry, dict) else entry


def binary_targets(case, variant, set_name):
    branches = [0, 1] if case == "cold" and variant == "A" and set_name == "full" else [0]
    return [(branch, f"{variant}{branch}") for branch in branches]


def run(args, log, timeout):
    start = time.time()
    try:
        result = subprocess.run(args, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                errors="replace", timeout=timeout)
        output, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as error:
        output = error.stdout if isinstance(error.stdout, str) else (error.stdout or b"").decode(errors="replace")
        output += f"\nrun_tests: killed after {timeout} s\n"
        code = -1
    except OSError as error:
        output, code = f"run_tests: cannot run {args[0]}: {error}\n", -1
    log.parent.mkdir(parents=True, exist_ok=True)
    log.write_text(output, encoding="utf-8")
    return code, output, time.time() - start


def first_error(output):
    for line in output.splitlines():
        if line.startswith("ERROR:") or "FAIL" in line:
            return line.strip()
    lines = output.strip().splitlines()
    return lines[-1] if lines else "no output"


def generate(build, set_name, jobs, timeout):
    """One trace per case, variant and branch; returns {(case, variant, branch): path} or None."""
    tool = build / "tools" / "trace_gen"
    if not tool.exists():
        print(f"run_tests: no trace generator {tool}")
        return None
    folder = build / "traces" / set_name
    folder.mkdir(parents=True, exist_ok=True)
    work = []
    for case, variants, ci, full in CASES:
        for variant in variants:
            ms = length(ci if set_name == "ci" else full, variant)
            work.append((case, variant, ms))

    def one(item):
        case, variant, ms = item
        prefix = folder / f"{case}_{variant}"
        stamp = prefix.with_suffix(".ok")
        log = prefix.with_suffix(".log")

        # Keep a trace that this generator binary already wrote for the same length
        if stamp.exists() and log.exists() and stamp.stat().st_mtime >= tool.stat().st_mtime and \
                stamp.read_text() == f"{ms}\n":
            return item, 0, log.read_text(errors="replace"), 0.0
        stamp.unlink(missing_ok=True)
        code, output, seconds = run([str(tool), case, variant, str(ms), str(prefix)], log, timeout)
        if code == 0:
            stamp.write_text(f"{ms}\n")
        return item, code, output, seconds

    traces = {}
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for (case, variant, ms), code, output, seconds in pool.map(one, work):
            notes = [line.split("trace_gen: ", 1)[1] for line in output.splitlines()
                     if re.search(r"trigger|convergence|restore done|reset", line)]
            status = "ok" if code == 0 else f"FAIL {first_error(output)}"
            print(f"run_tests: trace {case:18s} {variant} {ms:5.1f} ms {seconds:6.1f} s  {status}", flush=True)
            for note in notes:
                print(f"run_tests:     {note.strip()}")
            if code != 0:
                failed += 1
                continue
            for branch, _ in binary_targets(case, variant, set_name):
                path = folder / f"{case}_{variant}_b{branch}.trace"
                if not path.exists():
                    print(f"run_tests: trace {path} was not written")
                    failed += 1
                traces[(case, variant, branch)] = path
    return None if failed else traces


def replay(build, traces, jobs, timeout):
    tool = build / "tools" / "model_replay"
    jobs_list = [(key, path) for key, path in sorted(traces.items())]

    def one(item):
        key, path = item
        code, output, seconds = run([str(tool), str(path)], path.with_suffix(".replay.log"), timeout)
        return key, code == 0 and "model_replay: PASS" in output, output, seconds

    failures = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for (case, variant, branch), passed, output, seconds in pool.map(one, jobs_list):
            detail = output.strip().splitlines()[-1] if output.strip() else "no output"
            print(f"run_tests: model replay {case:18s} {variant}{branch} {seconds:5.1f} s  "
                  f"{'PASS' if passed else 'FAIL'} {'' if passed else detail}", flush=True)
            failures += not passed
    return failures


def replay_plants(build, traces, timeout):
    tool = build / "tools" / "model_replay"
    missed = 0
    for variant in "AB":
        for plant, case, pattern in PLANTS:
            path = traces[(case, variant, 0)]
            code, output, _ = run([str(tool), str(path), "--plant", plant],
                                  path.with_suffix(f".plant-{plant}.log"), timeout)
            caught = code != 0 and re.search(pattern, output) is not None
            verdict = "caught" if caught else f"MISSED ({first_error(output)})"
            print(f"run_tests: planted difference {plant:15s} in {case} {variant}: {verdict}", flush=True)
            missed += not caught
    return missed


def simulate(build, dut, traces, jobs, timeout, fault=None, keys=None):
    folder = build / ("fault-" + dut if fault else dut)
    items = []
    for (case, variant, branch), path in sorted(traces.items()):
        if keys is not None and (case, variant, branch) not in keys:
            continue
        items.append(((case, variant, branch), path))

    def one(item):
        (case, variant, branch), path = item
        binary = folder / f"{variant}{branch}" / "Vtap_controller"
        tag = f"{dut}-{case}-{variant}{branch}" + (f"-{fault}" if fault else "")
        log = build / "logs" / f"{tag}.log"
        if not binary.exists():
            return item[0], False, f"no binary {binary}", 0.0, ""
        args = [str(binary), f"+trace={path}", "+quiet"] + ([f"+fault={fault}"] if fault else [])
        if TOLERANCE:
            args.append(f"+tolerance={TOLERANCE}")
        if STATUS_TOLERANCE:
            args.append(f"+status_tolerance={STATUS_TOLERANCE}")
        code, output, seconds = run(args, log, timeout)
        passed = code == 0 and re.search(r"^tb_tap_controller: PASS", output, re.M) is not None
        return item[0], passed, "PASS" if passed else first_error(output), seconds, output

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for key, passed, detail, seconds, output in pool.map(one, items):
            results[key] = (passed, detail, output)
            if not fault:
                case, variant, branch = key
                print(f"run_tests: {dut} {case:18s} {variant}{branch} {seconds:6.1f} s  {detail}", flush=True)
    return results


def break_run(build, dut, traces, jobs, timeout):
    keys = {(case, variant, 0) for _, case, variant, _ in FAULTS}
    clean = simulate(build, dut, traces, jobs, timeout, keys=keys)
    missed = 0
    for name, case, variant, pattern in FAULTS:
        key = (case, variant, 0)
        faulted = simulate(build, dut, {key: traces[key]}, 1, timeout, fault=name)[key]
        if not clean[key][0]:
            verdict = "NOT SHOWN, the case fails without the fault"
        elif faulted[0]:
            verdict = "MISSED, the case passes with the fault"
        elif "fault_wrapper: fault" not in faulted[2]:
            verdict = "MISSED, the fault was not planted"
        elif not re.search(pattern, faulted[2]):
            verdict = f"MISSED, failed without /{pattern}/: {faulted[1]}"
        else:
            verdict = f"caught: {faulted[1]}"
        missed += not verdict.startswith("caught")
        print(f"run_tests: fault {name:20s} in {case} {variant}: {verdict}", flush=True)
    print(f"run_tests: {len(FAULTS) - missed} of {len(FAULTS)} planted faults caught")
    return missed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, type=pathlib.Path)
    parser.add_argument("--set", choices=["ci", "full"], default="ci")
    parser.add_argument("--dut", choices=["rtl", "standin"], default="rtl")
    parser.add_argument("--mode", choices=["test", "break", "selfcheck", "traces"], default="test")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--tolerance", type=int, help="slots from a call to its actions, the testbench's own if not given")
    parser.add_argument("--status-tolerance", type=int, help="slots from a call to its status, as for the actions if not given")
    arguments = parser.parse_args()
    global TOLERANCE, STATUS_TOLERANCE
    TOLERANCE = arguments.tolerance
    STATUS_TOLERANCE = arguments.status_tolerance
    start = time.time()
    name = f"run_tests: {arguments.mode} {arguments.set} {arguments.dut}"

    traces = generate(arguments.build, arguments.set, arguments.jobs, arguments.timeout)
    if traces is None:
        print(f"{name}: FAIL, traces could not be generated")
        return 1
    failures = replay(arguments.build, traces, arguments.jobs, arguments.timeout)
    if arguments.mode == "traces":
        print(f"{name}: {'PASS' if not failures else 'FAIL'}, {len(traces)} traces, {time.time() - start:.0f} s")
        return 1 if failures else 0

    if arguments.mode == "selfcheck":
        missed = replay_plants(arguments.build, traces, arguments.timeout)
        results = simulate(arguments.build, "standin", traces, arguments.jobs, arguments.timeout)
        failures += sum(not passed for passed, _, _ in results.values())
        missed += break_run(arguments.build, "standin", traces, arguments.jobs, arguments.timeout)
        ok = failures == 0 and missed == 0
        print(f"{name}: {'PASS' if ok else 'FAIL'}, {len(results)} stand-in runs, {failures} failed, "
              f"{missed} planted faults or differences missed, {time.time() - start:.0f} s")
        return 0 if ok else 1

    if arguments.mode == "break":
        missed = break_run(arguments.build, arguments.dut, traces, arguments.jobs, arguments.timeout)
        ok = failures == 0 and missed == 0
        print(f"{name}: {'PASS' if ok else 'FAIL'}, {missed} of {len(FAULTS)} planted faults missed, "
              f"{time.time() - start:.0f} s")
        return 0 if ok else 1

    results = simulate(arguments.build, arguments.dut, traces, arguments.jobs, arguments.timeout)
    failed = [key for key, (passed, _, _) in results.items() if not passed]
    for case, variant, branch in failed:
        print(f"run_tests: FAILED {case} {variant}{branch}: {results[(case, variant, branch)][1]}")
    ok = failures == 0 and not failed
    print(f"{name}: {'PASS' if ok else 'FAIL'}, {len(results) - len(failed)} of {len(results)} replays passed, "
          f"{failures} model replays failed, {time.time() - start:.0f} s")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
