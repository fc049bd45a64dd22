#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import tempfile

START_TARGET = 54.0
START_TOLERANCE = 1.0

AREA_DUMP = """\
read_db $::env(UTILIZATION_ODB)
set block [ord::get_db_block]
puts "TOP [$block getName]"
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
puts "CORE [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}]"
set rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows [expr {$rows + [$box dx] / $dbu * [$box dy] / $dbu}]
}
puts "ROWS $rows"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  puts "INST [$master getName] [$master getType] [$inst getPlacementStatus] \\
    [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}] \\
    [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && \\
           [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]"
}
puts "AREA_DUMP_DONE"
"""


def fail(message):
    print(f"utilization: FAIL {message}")
    sys.exit(1)


def read_areas(odb, top, floorplanned=True):
    if not os.path.isfile(odb):
        fail(f"missing database {odb}")
    # The script goes in a file because openroad carries on past an error in
    # a script read from its input.
    with tempfile.TemporaryDirectory() as scratch:
        script = os.path.join(scratch, "area_dump.tcl")
        with open(script, "w") as handle:
            handle.write(AREA_DUMP)
        try:
            result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "1", "-no_init", script],
                                    capture_output=True, text=True, timeout=600,
                                    env=dict(os.environ, UTILIZATION_ODB=odb))
        except subprocess.TimeoutExpired:
            fail(f"openroad stopped after 600 s on {odb}")
    if result.returncode != 0 or "AREA_DUMP_DONE" not in result.stdout:
        tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
        fail(f"openroad could not read {odb}: {' | '.join(tail)}")

    # CLASSES
    # Fill and decap are not cells for this figure. Taps and end caps count
    # with the cells, macros at their LEF outline.
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill, decap": 0.0}
    counts = dict.fromkeys(areas, 0)
    core = rows = name = None
    unplaced = outside = 0
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["TOP"]:
            name = fields[1]
        elif fields[:1] == ["CORE"]:
            core = float(fields[1]) * float(fields[2])
        elif fields[:1] == ["ROWS"]:
            rows = float(fields[1])
        elif fields[:1] == ["INST"]:
            master, kind, status, area, inside = fields[1], fields[2], fields[3], float(fields[4]), fields[5]
            if kind == "BLOCK":
                group = "macros"
            elif kind in ("CORE_SPACER", "CORE_ANTENNACELL") or master.startswith(("FILLER", "DECAP")):
                group = "fill, decap"
            elif kind in ("CORE_WELLTAP", "ENDCAP") or kind.startswith("ENDCAP") or master.startswith("TAPCELL"):
                group = "taps"
            else:
                group = "cells"
            areas[group] += area
            counts[group] += 1
            if status == "NONE" or status == "UNPLACED":
                unplaced += 1
            elif inside != "1" and group != "macros":
                outside += 1
    if name != top:
        fail(f"{odb} holds top {name}, not {top}: it is not a database of the run under test")
    if counts["cells"] == 0 or floorplanned and not (core and rows):
        fail(f"no core, rows or cells in {odb}")
    return {"areas": areas, "counts": counts, "core": core, "rows": rows, "unplaced": unplaced, "outside": outside}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", help="placed or later layout of the product")
    parser.add_argument("--top", required=True, help="top module of the product")
    parser.add_argument("--synth", help="synthesized database that sized the core; default: 1_synth.odb beside "
                                        "the layout")
    args = parser.parse_args()

    odb = args.odb
    synth = args.synth or os.path.join(os.path.dirname(odb), "1_synth.odb")
    final = read_areas(odb, args.top)
    start = read_areas(synth, args.top, floorplanned=False)

    # A synthesis newer than the layout sized another core.
    if os.path.getmtime(synth) > os.path.getmtime(odb):
        fail(f"{synth} was written after {odb}: the layout is not from this synthesis")

    # FIGURES
    # The starting figure is the synthesized netlist over the final core,
    # which is how the floorplan sized the core. The density outside the
    # halos counts cells and taps over the rows, which stop at each halo.
    areas = final["areas"]
    used = areas["cells"] + areas["taps"] + areas["macros"]
    final_pct = 100 * used / final["core"]
    start_used = start["areas"]["cells"] + start["areas"]["taps"] + start["areas"]["macros"]
    start_pct = 100 * start_used / final["core"]
    density_pct = 100 * (areas["cells"] + areas["taps"]) / final["rows"]

    print(f"utilization: {odb} ({args.top})")
    print(f"  {'class':<14}{'instances':>10}{'area um2':>12}")
    for name, area in areas.items():
        print(f"  {name:<14}{final['counts'][name]:>10}{area:>12.1f}")
    print(f"  {'core':<14}{'':>10}{final['core']:>12.1f}")
    print(f"  {'rows':<14}{'':>10}{final['rows']:>12.1f}")
    print(f"  starting utilization  {start_pct:5.1f}%  (target {START_TARGET:.0f}%, {os.path.basename(synth)} "
          f"over the final core)")
    print(f"  final utilization     {final_pct:5.1f}%  (cells, taps and macros over the core)")
    print(f"  cell density          {density_pct:5.1f}%  (cells and taps over the rows outside the macro halos)")

    problems = []
    if abs(start_pct - START_TARGET) > START_TOLERANCE:
        problems.append(f"starting utilization {start_pct:.1f}% is not within {START_TOLERANCE:g} point "
                        f"of {START_TARGET:.0f}%")
    if final["unplaced"]:
        problems.append(f"{final['unplaced']} instances are not placed")
    if final["outside"]:
        problems.append(f"{final['outside']} cells lie outside the core")

    summary = (f"final {final_pct:.1f}%, start {start_pct:.1f}% (target {START_TARGET:.0f}%), "
               f"cell density {density_pct:.1f}%")
    if problems:
        print(f"utilization: FAIL {'; '.join(problems)}; {summary}")
        sys.exit(1)
    print(f"utilization: PASS {summary}")


if __name__ == "__main__":
    main()
