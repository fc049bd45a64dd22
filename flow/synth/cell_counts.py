#!/usr/bin/env python3
"""Table of synthesized cell counts by lane count, from each variant's Yosys statistics."""

import re
import sys
from pathlib import Path


def main():
    reports = Path(sys.argv[1])
    rows = []
    for variant in sys.argv[2:]:
        stat = reports / variant / "synth_stat.txt"
        if not stat.is_file():
            sys.exit(f"cell_counts: {stat} is missing")
        text = stat.read_text()
        total = re.search(r"^\s*(\d+)\s+([\d.Ee+]+)\s+cells\s*$", text, re.M)
        macros = re.search(r"^\s*(\d+)\s+[\d.Ee+]+\s+fakeregfile_128x64\s*$", text, re.M)
        if not total or not macros:
            sys.exit(f"cell_counts: no cell total in {stat}")
        lanes = int(re.sub(r"\D", "", variant))
        rows.append((lanes, int(total.group(1)), float(total.group(2)), int(macros.group(1))))

    print("Synthesized cell count by lane count")
    print("====================================")
    print()
    print("Counted by ``make cell-counts`` from the Yosys statistics of each synthesis (every cell of the")
    print("netlist, banks and ties included, before scan and placement).")
    print()
    print("=====  ==========  ===============  =====")
    print("lanes  cells       cell area (um2)  banks")
    print("=====  ==========  ===============  =====")
    for lanes, cells, area, macros in rows:
        print(f"{lanes:<5}  {cells:<10,}  {area:<15,.0f}  {macros}")
    print("=====  ==========  ===============  =====")
    print()
    nearest = min(rows, key=lambda row: abs(row[1] - 48000))
    print(f"The count nearest 48,000 instances is at {nearest[0]} lanes ({nearest[1]:,} cells).")


if __name__ == "__main__":
    main()
