#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

CLASSES = ("scan", "macro", "port", "functional")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--classes", required=True, help="report of flow/reports/hold_buffer_classes.tcl")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    path = Path(args.classes)
    if not path.is_file():
        print(f"hold_classes: FAIL {path} does not exist")
        return 1
    text = path.read_text()
    total = re.search(r"^hold buffers (\d+) of (\d+) instances", text, re.MULTILINE)
    design = re.search(r"^design area ([\d.]+) um2", text, re.MULTILINE)
    found = {name: (int(count), float(area)) for name, count, area in
             re.findall(r"^class (\w+) +(\d+) buffers +([\d.]+) um2", text, re.MULTILINE)}
    if not total or not design or set(found) != set(CLASSES):
        print(f"hold_classes: FAIL can't read the class table in {path}")
        return 1
    buffers, instances = int(total.group(1)), int(total.group(2))
    if sum(count for count, _ in found.values()) != buffers:
        print(f"hold_classes: FAIL the classes of {path} do not add up to {buffers} buffers")
        return 1
    area = sum(area for _, area in found.values())
    lines = ["# written by survey/hold_classes.py",
             f"database {args.odb}, classes by flow/reports/hold_buffer_classes.tcl", "",
             f"{'class':12} {'buffers':>8} {'area um2':>9}"]
    lines += [f"{name:12} {found[name][0]:8d} {found[name][1]:9.1f}" for name in CLASSES]
    lines += [f"{'all':12} {buffers:8d} {area:9.1f}",
              f"hold buffers are {100.0 * buffers / instances:.1f}% of {instances} instances and "
              f"{100.0 * area / float(design.group(1)):.1f}% of {float(design.group(1)):.1f} um2 (banks included, "
              f"fill and taps left out)"]
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
