#!/usr/bin/env python3
"""Closed-loop check values of the model runs next to the same runs under the engine schedule."""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = re.compile(r"^check  (.+?)\s{2,}(-?[0-9.]+)\s{2,}(.*?)\s+(PASS|FAIL|MISS)$")


def read(path):
    """Check name to (value, result); a missing file or a log without checks fails"""
    checks = {}
    with open(path) as handle:
        for line in handle:
            match = CHECK.match(line.rstrip("\n"))
            if match:
                checks[match.group(1)] = (float(match.group(2)), match.group(4))
    if not checks:
        raise ValueError("no check lines in " + path)
    return checks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", default=os.path.join(ROOT, "build", "model", "adapt", "runs"))
    parser.add_argument("--schedules", nargs="+",
                        default=[os.path.join(ROOT, "build", "tap_controller", "schedule_1_lanes_first_half")])
    parser.add_argument("--runs", nargs="+", default=["cold_A", "cold_B", "coldseq_A", "coldseq_B", "power_A",
                                                      "power_B", "taperr_A", "taperr_B", "limits-burst_A",
                                                      "limits-burst_B", "fault-b_A", "fault-b_B"])
    args = parser.parse_args()

    problems = 0
    new_misses = 0
    old_misses = 0
    header = "%-16s %-52s %10s" % ("run", "check", "model") + "".join(
        " %14s" % os.path.basename(s).replace("schedule_", "") for s in args.schedules)
    print(header)
    for run in args.runs:
        try:
            reference = read(os.path.join(args.reference, run + ".log"))
            schedules = [read(os.path.join(folder, run + ".log")) for folder in args.schedules]
        except (OSError, ValueError) as error:
            print("tapctl_compare: %s: %s" % (run, error))
            problems += 1
            continue
        for name, (value, result) in reference.items():
            row = "%-16s %-52s %10.2f" % (run, name[:52], value)
            for checks in schedules:
                if name not in checks:
                    row += " %14s" % "missing"
                    problems += 1
                    continue
                other, other_result = checks[name]
                row += " %9.2f %4s" % (other, other_result)
                if other_result != "PASS" and result == "PASS":
                    new_misses += 1
                    row += " new"
                elif other_result != "PASS":
                    old_misses += 1
            print(row + ("" if result == "PASS" else "   (model %s)" % result))
    print("tapctl_compare: %d checks miss under a schedule where the model passes, %d miss in the model too"
          % (new_misses, old_misses))
    if problems or new_misses:
        print("tapctl_compare: FAIL, %d runs unreadable or checks missing, %d new misses" % (problems, new_misses))
        return 1
    print("tapctl_compare: PASS, no check misses under a schedule where the model passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
