#!/usr/bin/env python3

import argparse
import collections
import math
import sys
from pathlib import Path

sys.dont_write_bytecode = True
from tables import SurveyError, number, read_table, text_table  # noqa: E402

BINS = [0.0, 10.0, 25.0, 50.0, 100.0, 200.0]
BARS = (50.0, 100.0)


def bin_name(slack):
    if slack is None:
        return "unconstrained"
    if slack < BINS[0]:
        return f"below {BINS[0]:g}"
    for low, high in zip(BINS, BINS[1:]):
        if slack < high:
            return f"{low:g} to {high:g}"
    return f"{BINS[-1]:g} and above"


def bin_names():
    return [f"below {BINS[0]:g}"] + [f"{low:g} to {high:g}" for low, high in zip(BINS, BINS[1:])] + \
        [f"{BINS[-1]:g} and above", "unconstrained"]


def signoff_worst(path):
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[:2] == ["worst", "max"] and len(fields) == 3:
                return number(fields[2], path, "worst slack") * 1000.0
    raise SurveyError(f"{path}: no 'worst max' line")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="table of setup_slack.tcl")
    parser.add_argument("--signoff", required=True, help="sign-off output folder, for the cross-check")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        rows = read_table(args.cells, ["instance", "cell", "class", "worst_setup_slack_ps"])
        reference = signoff_worst(Path(args.signoff) / f"timing/func/{args.corner}/sta.tsv")
    except SurveyError as error:
        print(f"setup_slack: FAIL {error}")
        return 1

    cells = []
    for row in rows:
        text = row["worst_setup_slack_ps"]
        slack = None if text == "INF" else number(text, args.cells, "slack")
        cells.append((row["instance"], row["cell"], row["class"], slack))
    timed = [slack for _, _, _, slack in cells if slack is not None]
    if not timed:
        print("setup_slack: FAIL no timed cell")
        return 1
    if abs(min(timed) - reference) > 0.01:
        print(f"setup_slack: FAIL worst cell slack {min(timed):.3f} ps against sign-off's {reference:.3f} ps")
        return 1

    lines = ["# written by survey/setup_slack.py",
             f"database {args.odb}, func mode at {args.corner}, sign-off SPEF; a cell's figure is the worst setup "
             f"slack over its pins (the worst path through it)",
             f"worst cell slack {min(timed):.3f} ps, sign-off's worst setup slack {reference:.3f} ps", ""]

    # SLACK BARS
    header = ["cells", "count"] + [f"above {bar:g} ps" for bar in BARS] + ["unconstrained"]
    table = []
    groups = collections.OrderedDict([
        ("standard cells, clock tree left out", [cell for cell in cells if cell[2] != "clock"]),
        ("  registers", [cell for cell in cells if cell[2] == "register"]),
        ("  logic", [cell for cell in cells if cell[2] == "logic"]),
        ("  hold buffers", [cell for cell in cells if cell[2] == "hold_buffer"]),
        ("  SLVT", [cell for cell in cells if cell[2] != "clock" and cell[1].endswith("_SL")]),
        ("  LVT", [cell for cell in cells if cell[2] != "clock" and cell[1].endswith("_L")]),
        ("clock tree cells and gates", [cell for cell in cells if cell[2] == "clock"]),
    ])
    for label, members in groups.items():
        counts = [sum(1 for cell in members if cell[3] is not None and cell[3] > bar) for bar in BARS]
        unconstrained = sum(1 for cell in members if cell[3] is None)
        table.append([label, len(members)] + [f"{count} ({100.0 * count / max(len(members), 1):.0f}%)"
                                              for count in counts] + [unconstrained])
    lines.append("Cells by the worst setup slack through them (an unconstrained cell is on no timed path):")
    lines.append(text_table(header, table))
    lines.append("")

    # SLVT CELLS
    slvt = [cell for cell in cells if cell[1].endswith("_SL")]
    design = [cell for cell in cells]
    by_bin = collections.Counter(bin_name(cell[3]) for cell in slvt)
    lines.append(f"SLVT cells: {len(slvt)} of {len(design)} standard cells ({100.0 * len(slvt) / len(design):.1f}%; "
                 f"fill and taps left out)")
    lines.append(text_table(["worst setup slack, ps", "SLVT cells", "share"],
                            [[name, by_bin.get(name, 0), f"{100.0 * by_bin.get(name, 0) / max(len(slvt), 1):.1f}%"]
                             for name in bin_names()]))
    by_class = collections.Counter(cell[2] for cell in slvt)
    lines.append("SLVT cells by kind: " + ", ".join(f"{kind} {count}" for kind, count in by_class.most_common()))

    out = Path(args.report).parent / "slvt_cells.tsv"
    out.write_text("# written by survey/setup_slack.py\ninstance\tcell\tclass\tworst_setup_slack_ps\n" + "\n".join(
        f"{name}\t{cell}\t{kind}\t{'INF' if slack is None else f'{slack:.3f}'}"
        for name, cell, kind, slack in sorted(slvt, key=lambda cell: math.inf if cell[3] is None else cell[3])) + "\n")
    lines.append(f"every SLVT cell with its worst slack: {out}")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
