#!/usr/bin/env python3
"""Holds each hand-off SDC to the block's own SDC of its mode: on the flat routed block at the SDC's
corner, every signal port must get the same setup and hold slack under both."""

import argparse
import math
import os
from pathlib import Path

from port_slack_table import fail, read_slacks, run, verdict

# The hand-off SDC writes each port delay with the reference register's clock arrival added, to
# four decimals (flow/handoff_sdc.tcl), so the two may differ by 0.05 ps from rounding. Anything
# past 1 ps is a delay that was not carried over, or carried over wrong.
TOLERANCE_NS = 0.001

SCRIPTS = Path(__file__).resolve().parent


def port_slacks(arguments, sdc, undrive, name, work):
    out = work / f"{name}.slacks"
    if out.exists():
        out.unlink()
    environment = dict(os.environ, CHECK_CORNER=arguments.corner, CHECK_DB=str(arguments.db),
                       CHECK_SPEF=str(arguments.spef), CHECK_SDC=str(sdc), CHECK_UNDRIVE=undrive,
                       CHECK_UNREAD_UNTIMED="0", CHECK_DIR=str(work), CHECK_OUT=str(out))
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", environment.get("THREADS", "2"),
         str(SCRIPTS / "flat_port_slacks.tcl")], environment, work / f"{name}.log")
    return read_slacks(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True, choices=["slow", "fast"])
    parser.add_argument("--mode", required=True, choices=["func", "shift"])
    parser.add_argument("--block-sdc", required=True, type=Path)
    parser.add_argument("--handoff-sdc", required=True, type=Path)
    parser.add_argument("--spef", required=True, type=Path)
    parser.add_argument("--db", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    arguments = parser.parse_args()

    for path in (arguments.block_sdc, arguments.handoff_sdc, arguments.spef, arguments.db):
        if not path.is_file():
            fail(f"missing {path}")
    label = f"{arguments.mode} {arguments.corner}"
    work = arguments.work / f"{arguments.mode}_{arguments.corner}"
    work.mkdir(parents=True, exist_ok=True)

    block = port_slacks(arguments, arguments.block_sdc, "1", "block", work)
    handoff = port_slacks(arguments, arguments.handoff_sdc, "0", "handoff", work)

    problems = []
    if set(block) != set(handoff):
        problems.append(f"ports differ: only under the block's SDC {sorted(set(block) - set(handoff))[:5]}, "
                        f"only under the hand-off SDC {sorted(set(handoff) - set(block))[:5]}")
    compared = 0
    untimed = 0
    worst = (0.0, "")
    rows = ["port check block_ns handoff_ns difference_ps"]
    for port in sorted(set(block) & set(handoff)):
        for index, check in enumerate(("setup", "hold")):
            own, chip = block[port][index], handoff[port][index]
            if math.isinf(own) and math.isinf(chip):
                untimed += 1
                continue
            if math.isinf(own) or math.isinf(chip):
                problems.append(f"{port} {check}: block {own}, hand-off {chip}")
                continue
            difference = chip - own
            rows.append(f"{port} {check} {own:.4f} {chip:.4f} {difference * 1000:+.2f}")
            compared += 1
            if abs(difference) > abs(worst[0]):
                worst = (difference, f"{port} {check}")
            if abs(difference) > TOLERANCE_NS:
                problems.append(f"{port} {check}: block {own:.4f} ns, hand-off {chip:.4f} ns, "
                                f"difference {difference * 1000:+.2f} ps")
    (work / "ports.txt").write_text("\n".join(rows) + "\n")

    print(f"{label}: {arguments.handoff_sdc.name} against {arguments.block_sdc.name} on the flat block, "
          f"{len(block)} ports, tolerance {TOLERANCE_NS * 1000:.0f} ps")
    print(f"  {compared} port figures compared, largest difference {worst[0] * 1000:+.2f} ps"
          f"{' at ' + worst[1] if worst[1] else ''}; {untimed} untimed under both")
    if compared == 0:
        problems.append("no port figure was compared")
    verdict(label, problems, TOLERANCE_NS)


if __name__ == "__main__":
    main()
