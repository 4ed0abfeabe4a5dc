#!/usr/bin/env python3
"""Timing and utilization summary of a nextpnr-ecp5 run."""

import argparse
import json
import re
import sys

FMAX = re.compile(r"Max frequency for clock +'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
ROUTED = re.compile(r"^Info: Router[12] time ")
PATH_REPORT = re.compile(r"^Info: Critical path report for clock '([^']+)'")
NO_PATHS = re.compile(r"^Info: Clock '([^']+)' has no interior paths")
HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations \(showing 10 worst paths\):")
HOLD_PATH = re.compile(r"^(?:ERROR|Warning): Hold/min time violation for "
                       r"(?:clock '(?:posedge |negedge )?([^']+)'|path '[^']+' -> '(?:posedge |negedge )?([^']+)'):")
HOLD_SEGMENT = re.compile(r"^Info: +hold +(-?[0-9.]+) +(-?[0-9.]+) Source ")


class LogError(Exception):
    pass


def routed_section(lines):
    """Return the index of the router's closing line, after which nextpnr times the routed design."""
    marks = [number for number, line in enumerate(lines) if ROUTED.match(line)]
    if not marks:
        raise LogError("no router time line, so the log has no routed timing analysis")
    return marks[-1]


def read_fmax(lines, start):
    fmax = {}
    for line in lines[start:]:
        match = FMAX.search(line)
        if match:
            fmax[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
    if not fmax:
        raise LogError("no Fmax line after routing")
    return fmax


def read_hold(lines, start, clocks):
    """Hold result per capture clock: the worst slack of its violations, or the line that shows it was checked."""
    for number, line in enumerate(lines[:start]):
        if "Hold/min time violation" in line:
            raise LogError("hold violation before routing ended, line %d" % (number + 1))

    # Take the header line per clock from the routed analysis, which also runs the hold check
    checked = {}
    empty = {}
    for number in range(start, len(lines)):
        match = PATH_REPORT.match(lines[number])
        if match:
            checked[match.group(1)] = number
        match = NO_PATHS.match(lines[number])
        if match:
            empty[match.group(1)] = number

    # Collect the listed violations, each ending in its hold segment
    announced = None
    violations = {}
    current = None
    for number in range(start, len(lines)):
        line = lines[number]
        match = HOLD_COUNT.match(line)
        if match:
            announced = int(match.group(1))
            continue
        match = HOLD_PATH.match(line)
        if match:
            if announced is None:
                raise LogError("hold violation without its count line, line %d" % (number + 1))
            current = (match.group(1) or match.group(2), number)
            continue
        match = HOLD_SEGMENT.match(line)
        if match and current:
            clock, first = current
            violations.setdefault(clock, []).append((float(match.group(2)), first))
            current = None

    listed = sum(len(paths) for paths in violations.values())
    if announced is not None and listed != min(announced, 10):
        raise LogError("%d hold violations announced but %d parsed" % (announced, listed))
    if current:
        raise LogError("hold violation at line %d has no hold segment" % (current[1] + 1))

    results = []
    for clock in sorted(clocks):
        if clock in violations:
            slack, number = min(violations[clock])
            results.append((clock, False, "%d listed, worst slack %.2f ns, FAIL, log line %d: %s"
                            % (len(violations[clock]), slack, number + 1, lines[number].strip())))
        elif clock in checked:
            number = checked[clock]
            results.append((clock, True, "no violation in the routed analysis, log line %d: %s"
                            % (number + 1, lines[number].strip())))
        else:
            raise LogError("no routed critical path report for clock %s, so its hold check is not shown" % clock)
    for clock in sorted(set(empty) - set(clocks) - set(violations)):
        number = empty[clock]
        results.append((clock, True, "no path inside the clock, log line %d: %s" % (number + 1, lines[number].strip())))
    for clock in sorted(set(violations) - set(clocks)):
        slack, number = min(violations[clock])
        results.append((clock, False, "%d listed, worst slack %.2f ns, FAIL, log line %d: %s"
                        % (len(violations[clock]), slack, number + 1, lines[number].strip())))
    return announced or 0, results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--report")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    print(args.title)
    try:
        with open(args.log) as handle:
            lines = handle.read().splitlines()
        start = routed_section(lines)
        fmax = read_fmax(lines, start)
        hold_total, hold = read_hold(lines, start, fmax)
    except (OSError, LogError) as error:
        print("report: %s: %s, FAIL" % (args.log, error))
        print("report: %s: %s" % (args.log, error), file=sys.stderr)
        return 1

    print("%-28s %10s %10s %10s  %s" % ("clock", "Fmax MHz", "target", "slack ns", "result"))
    for clock, (achieved, result, target) in sorted(fmax.items()):
        slack = 1000.0 / target - 1000.0 / achieved
        print("%-28s %10.2f %10.2f %10.3f  %s" % (clock, achieved, target, slack, result))

    # nextpnr prints hold paths only when one violates, so a clean clock is shown by its routed report
    print("hold: %d violations reported after routing" % hold_total)
    for clock, _, text in hold:
        print("hold %s: %s" % (clock, text))
    hold_ok = hold_total == 0 and all(ok for _, ok, _ in hold)

    if args.report:
        try:
            with open(args.report) as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            print("report: %s unreadable (%s)" % (args.report, error), file=sys.stderr)
            return 1
        used = report.get("utilization", {})
        for bel in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "EHXPLLL"):
            if bel in used:
                print("%-14s %6d / %6d" % (bel, used[bel]["used"], used[bel]["available"]))
    else:
        print("utilization: no report file")

    return 0 if hold_ok and all(result == "PASS" for _, result, _ in fmax.values()) else 2


if __name__ == "__main__":
    sys.exit(main())
