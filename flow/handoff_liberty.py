#!/usr/bin/env python3
"""Max and min Liberty models of one corner from the models of late and of early delays."""

import re
import shutil
import sys

DELAY_TYPES = {"rising_edge", "falling_edge", "combinational"}
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
LIBRARY = re.compile(r"^(\s*library\s*\(\s*\"?)([\w.]+)")
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")


def fail(message):
    sys.exit(f"FAIL {message}")


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: handoff_liberty.py LATE_MODEL EARLY_MODEL MAX_OUT MIN_OUT")
    late_path, early_path, max_path, min_path = sys.argv[1:]
    late = open(late_path).read().splitlines()
    early = open(early_path).read().splitlines()
    if len(late) != len(early):
        fail(f"{late_path} and {early_path} differ in length")

    # The min model is the late one with the clock-to-output tables of the early one. Constraints
    # and clock insertion delays stay as the late model has them, since both sides of each are there.
    merged = []
    timing_type = None
    taken = 0
    for number, (late_line, early_line) in enumerate(zip(late, early), 1):
        if NUMBER.sub("#", late_line) != NUMBER.sub("#", early_line):
            fail(f"line {number} differs in form: {late_line.strip()} | {early_line.strip()}")
        match = TIMING_TYPE.match(late_line)
        if match:
            timing_type = match.group(1)
        if re.match(r"^\s*timing\s*\(\s*\)", late_line):
            timing_type = None
        if timing_type in DELAY_TYPES and "values" in late_line:
            merged.append(early_line)
            taken += 1
        else:
            merged.append(LIBRARY.sub(lambda found: f"{found.group(1)}{found.group(2)}_min", late_line, count=1))
    if taken == 0:
        fail(f"no clock-to-output table in {late_path}")

    shutil.copyfile(late_path, max_path)
    with open(min_path, "w") as out:
        out.write("\n".join(merged) + "\n")
    print(f"{max_path} and {min_path}: {taken} delay tables of the min model from early delays")


if __name__ == "__main__":
    main()
