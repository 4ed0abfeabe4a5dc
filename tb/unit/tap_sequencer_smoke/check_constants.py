#!/usr/bin/env python3
"""Compare the sequencer's schedule constants with the model's."""
import re
import sys

MODEL = "model/adapt/include/txlc/adapt.h"
SEQUENCER = "rtl/adapt/tap_sequencer.sv"

# Sequencer localparam and the model constant it must equal
PAIRS = {
    "WORK_RESPONSE_CLEAR": "kResponseClearCycles",
    "WORK_SET_COLUMN": "kSetColumnCycles",
    "WORK_MEASURE_SOLVE": "kMeasureSolveCycles",
    "WORK_PAIR_MEASURE": "kPairMeasureCycles",
    "WORK_TAP_SETUP": "kTapSetupCycles",
    "WORK_PROJECTION": "kPairProjectionCycles",
    "WORK_STEP": "kStepCycles",
    "WORK_FOLLOW": "kFollowCycles",
    "WORK_CHANGE_LIMIT": "kChangeLimitCycles",
    "WORK_CAPTURE": "kCaptureCycles",
    "WORK_RAMP_DIVIDE": "kRampDivideCycles",
    "SUMS_READY_CYCLES": "kSumsReadyCycles",
    "SNAPSHOT_READY": "kSnapshotReadyCycles",
    "SOLVE_SLOTS": "kSolveSlots",
    "DETECT_SLOTS": "kDetectSlots",
    "TRIGGER_COMMAND_SLOTS": "kTriggerCommandSlots",
    "HELD_COMMAND_SLOTS": "kHeldCommandSlots",
}


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        print(f"check-constants: cannot read {path}: {error}")
        print("check-constants: FAIL")
        sys.exit(1)


model = {name: int(value) for name, value in
         re.findall(r"constexpr int (k\w+) = (\d+);", read(MODEL))}
sequencer = {name: int(value) for name, value in
             re.findall(r"localparam logic \[\d+:0\] (\w+)\s*=\s*\d+'d(\d+);", read(SEQUENCER))}

failures = 0
for local, constant in PAIRS.items():
    if local not in sequencer or constant not in model:
        print(f"check-constants: {local} or {constant} not found")
        failures += 1
    elif sequencer[local] != model[constant]:
        print(f"check-constants: {local} = {sequencer[local]}, model {constant} = {model[constant]}")
        failures += 1
    else:
        print(f"check-constants: {local} = {constant} = {model[constant]}")
print("check-constants: PASS" if failures == 0 else f"check-constants: FAIL ({failures})")
sys.exit(1 if failures else 0)
