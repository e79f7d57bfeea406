#!/usr/bin/env python3
"""Copy of a Liberty file with its cell delays scaled by the SDC's early or late cell derate."""

import argparse
import re
import sys

DELAY_GROUP = re.compile(r"^\s*(cell_rise|cell_fall)\s*\(")
QUOTED = re.compile(r'"([^"]*)"')
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")


def cell_derate(sdc_path, side):
    pattern = re.compile(rf"^\s*set_timing_derate\s+-{side}\s+-cell_delay\s+(\S+)\s*$", re.M)
    found = pattern.findall(open(sdc_path).read())
    if len(found) != 1:
        sys.exit(f"FAIL {sdc_path} sets {len(found)} {side} cell derates, expected one")
    return float(found[0])


def scale_quoted(line, factor):
    def scale_numbers(match):
        return '"' + NUMBER.sub(lambda number: f"{float(number.group(0)) * factor:.6g}", match.group(1)) + '"'
    return QUOTED.sub(scale_numbers, line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--side", required=True, choices=["early", "late"])
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    factor = cell_derate(arguments.sdc, arguments.side)
    depth = 0
    in_values = False
    scaled = 0
    lines = []
    for line in open(arguments.source):
        # Own library name, so that OpenSTA keeps the early and late copies apart
        line = re.sub(r"^(\s*library\s*\(\s*\"?)([\w.]+)", rf"\g<1>\g<2>_{arguments.side}", line, count=1)
        if depth == 0 and DELAY_GROUP.match(line):
            depth = line.count("{") - line.count("}")
            lines.append(line)
            continue
        if depth > 0:
            if re.match(r"^\s*values\s*\(", line):
                in_values = True
            if in_values:
                line = scale_quoted(line, factor)
                if ");" in line:
                    in_values = False
                    scaled += 1
            depth += line.count("{") - line.count("}")
        lines.append(line)
    if scaled == 0:
        sys.exit(f"FAIL no cell delay table in {arguments.source}")
    with open(arguments.target, "w") as out:
        out.writelines(lines)
    print(f"{arguments.target}: {scaled} delay tables scaled by {factor}")


if __name__ == "__main__":
    main()
