#!/usr/bin/env python3
# Port references of flat timing sessions

import argparse
import pathlib
import re
import sys

LINE = re.compile(
    r"^flat: (\S+) ports count from (\S+), at ([-0-9.]+) ps, ([-0-9.]+) ps from the mean "
    r"of the top's (\d+) registers \(([-0-9.]+) ps\)")
SESSIONS = [f"{mode}_{corner}" for mode in ("func", "shift") for corner in ("SS", "TT", "FF")]
CLOCKS = ("clk", "csr_clk")


def references(path):
    found = {}
    for line in path.read_text().splitlines():
        match = LINE.match(line)
        if match:
            clock, register, arrival, offset, count, mean = match.groups()
            found[clock] = (register, float(arrival), float(offset), int(count), float(mean))
    return found


parser = argparse.ArgumentParser()
parser.add_argument("--eco", type=pathlib.Path, required=True)
parser.add_argument("--frozen", type=pathlib.Path, required=True)
parser.add_argument("--most", type=float, default=1.0)
args = parser.parse_args()

# Check every session of both chips
failures = 0
for session in SESSIONS:
    eco_log = args.eco / f"{session}.log"
    frozen_log = args.frozen / f"{session}.log"
    for log in (eco_log, frozen_log):
        if not log.exists():
            print(f"FAIL {session}: no {log}")
            failures += 1
    if not eco_log.exists() or not frozen_log.exists():
        continue
    eco = references(eco_log)
    frozen = references(frozen_log)
    for clock in CLOCKS:
        if clock not in eco or clock not in frozen:
            print(f"FAIL {session} {clock}: no reference line in {eco_log if clock not in eco else frozen_log}")
            failures += 1
            continue
        register, arrival, offset, count, mean = eco[clock]
        frozen_arrival, frozen_count = frozen[clock][1], frozen[clock][3]
        if count != frozen_count:
            print(f"FAIL {session} {clock}: the mean counts {count} registers, the frozen chip's {frozen_count}")
            failures += 1
        if abs(offset) > args.most:
            print(f"FAIL {session} {clock} reference {offset:.2f} ps from the mean")
            failures += 1
            continue
        print(f"eco: {session} {clock} counts from the mean of the top's {count} registers, "
              f"{arrival:.1f} ps against {frozen_arrival:.1f} ps in the frozen chip ({register})")

if failures:
    print(f"FAIL flat references: {failures} failed")
    sys.exit(1)
print(f"PASS flat references: every session of the ECO chip counts from the top's register mean")
