"""Port slack tables written by scripts/port_slacks.tcl, and the verdict of a check that compares
two of them (scripts/check_liberty.py, scripts/check_handoff_sdc.py)."""

import subprocess
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def run(command, environment, log):
    """Runs a timing session; a non-zero status fails the check."""
    with open(log, "w") as output:
        status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"{' '.join(command[:1])} stopped with status {status}, see {log}")


def read_slacks(path):
    """Port name to (setup slack, hold slack) in ns; a missing or empty table, or a line that is not
    a port and two numbers, fails the check."""
    if not path.is_file():
        fail(f"no slack table {path}")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        try:
            port, setup, hold = line.split()
            slacks[port] = (float(setup), float(hold))
        except ValueError:
            fail(f"{path}:{number}: unparsed line {line!r}")
    if not slacks:
        fail(f"empty slack table {path}")
    return slacks


def verdict(label, problems, tolerance_ns):
    """Prints the first problems and fails on any; else prints the pass line."""
    for problem in problems[:20]:
        print(f"  {problem}")
    if problems:
        fail(f"{label}: {len(problems)} port figures outside {tolerance_ns * 1000:.0f} ps or missing")
    print(f"PASS {label}")
