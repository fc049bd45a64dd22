#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow/reports/hold_buffer_classes.tcl"
sys.path.insert(0, str(ROOT / "checks"))
from product import ProductError, check_top, database_identity  # noqa: E402


def fail(message):
    print(f"hold_buffers: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--top", help="top module of the product; the database must hold it")
    parser.add_argument("--max-count", type=int, required=True)
    parser.add_argument("--max-area", type=float, required=True, help="um2")
    parser.add_argument("--report", default="build/checks/hold_buffers.txt")
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        fail(f"missing database {args.odb}")
    if args.top:
        try:
            check_top(database_identity(args.odb)["top"], args.odb, args.top)
        except ProductError as error:
            fail(str(error))
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).unlink(missing_ok=True)
    try:
        result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "1", str(SCRIPT)],
                                capture_output=True, text=True, timeout=600,
                                env=dict(os.environ, HOLD_ODB=args.odb, HOLD_REPORT=args.report))
    except subprocess.TimeoutExpired:
        fail("openroad stopped after 600 s")
    if result.returncode != 0 or not os.path.isfile(args.report):
        tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
        fail(f"openroad could not count {args.odb}: {' | '.join(tail)}")

    # REPORT
    total = None
    classes = {}
    for line in Path(args.report).read_text().splitlines():
        match = re.match(r"hold buffers (\d+) of (\d+) instances", line)
        if match:
            total = int(match.group(1))
            continue
        match = re.match(r"class (\S+)\s+(\d+) buffers\s+([0-9.]+) um2$", line)
        if match:
            classes[match.group(1)] = (int(match.group(2)), float(match.group(3)))
            continue
        if not line.startswith("design area "):
            fail(f"line not read: {line}")
    if total is None or not classes or sum(count for count, _ in classes.values()) != total:
        fail(f"{args.report} holds no consistent class table")
    area = sum(area for _, area in classes.values())

    print(Path(args.report).read_text().rstrip())
    verdict = "PASS" if total <= args.max_count and area <= args.max_area else "FAIL"
    print(f"hold_buffers: {verdict} {total} buffers, {area:.1f} um2 (at most {args.max_count} and "
          f"{args.max_area:g} um2)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
