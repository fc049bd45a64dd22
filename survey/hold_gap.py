#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

sys.dont_write_bytecode = True
from tables import (SurveyError, number, read_table, signoff_sink_clocks, signoff_slacks, summary,  # noqa: E402
                    text_table)

CORNERS = {"slow": "SS", "fast": "FF"}
MODES = ("func", "shift")
CLASSES = ("register", "clk to csr_clk", "port")


def session_slacks(path):
    slacks = {corner: {} for corner in CORNERS}
    for row in read_table(path, ["corner", "endpoint", "hold_slack_ps", "startpoint"]):
        if row["corner"] not in slacks:
            raise SurveyError(f"{path}: unknown corner {row['corner']}")
        slacks[row["corner"]][row["endpoint"]] = number(row["hold_slack_ps"], path, "slack")
    for corner, table in slacks.items():
        if not table:
            raise SurveyError(f"{path}: no {corner} rows")
    return slacks


def read_signoff(folder):
    slacks = {}
    for corner in CORNERS.values():
        for mode in MODES:
            slacks[corner, mode] = signoff_slacks(Path(folder) / "timing" / mode / corner / "sta.tsv", "min")
    return slacks


def least(signoff, corner, pin):
    values = [signoff[corner, mode][pin][0] for mode in MODES if pin in signoff[corner, mode]]
    return min(values) if values else None


# A path is a port path when it starts at an input or ends at an output,
# and a crossing when its two registers are clocked by different clocks.
def path_class(pin, start, clocks):
    if "/" not in pin or "/" not in start:
        return "port"
    capture = clocks.get(pin.rsplit("/", 1)[0] + "/CLK")
    launch = clocks.get(start.rsplit("/", 1)[0] + "/CLK")
    if capture and launch and capture != launch:
        return "clk to csr_clk"
    return "register"


def stats_row(label, gaps):
    figures = summary(list(gaps.values()))
    worst = max(gaps, key=gaps.get)
    return [label, figures["count"], f"{figures['mean']:+.2f}", f"{figures['stdev']:.2f}", f"{figures['p50']:+.2f}",
            f"{figures['p90']:+.2f}", f"{figures['p99']:+.2f}", f"{figures['max']:+.2f}", f"{figures['min']:+.2f}",
            sum(1 for value in gaps.values() if value > 0), worst]


HEADER = ["set", "endpoints", "mean", "stdev", "p50", "p90", "p99", "max", "min", "optimistic", "worst endpoint"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder of the hold sessions' tables")
    parser.add_argument("--signoff", required=True, help="sign-off output folder of --odb")
    parser.add_argument("--stage-signoff", default="",
                        help="sign-off output folder of the stages' own routed database, for a second comparison")
    parser.add_argument("--stage-odb", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--margin", type=float, required=True, help="the flow's HOLD_SLACK_MARGIN in ps")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    work = Path(args.work)

    try:
        touched = {row["endpoint"]: int(number(row["hold_buffers"], work / "touched.tsv", "count"))
                   for row in read_table(work / "touched.tsv", ["endpoint", "hold_buffers"])}
        flow = session_slacks(work / "flow.tsv")
        routed = session_slacks(work / "routed.tsv")
        signoff = read_signoff(args.signoff)
        stage_signoff = read_signoff(args.stage_signoff) if args.stage_signoff else None
        clocks = signoff_sink_clocks(Path(args.signoff) / "timing/func/SS/sta.tsv")
        scan_inputs = read_table(work / "scan_inputs.tsv", ["port", "endpoint"])
    except SurveyError as error:
        print(f"hold_gap: FAIL {error}")
        return 1

    lines = ["# written by survey/hold_gap.py",
             f"flow estimate: {args.stage_odb}, slow and fast corners in one session, global-route parasitics",
             f"sign-off: {args.signoff}/timing/{{func,shift}}/{{SS,FF}}/sta.tsv, database {args.odb}",
             f"routed: {args.odb} with sign-off's SPEF, slow and fast corners in one session, mode SDC, scan_en free",
             "gap = flow slack less sign-off slack (the lesser of func and shift); positive: the flow is optimistic",
             f"endpoints fed through a hold buffer: {len(touched)}", ""]

    # GAP PER CORNER
    rows = []
    detail = []
    worst_lines = []
    count_lines = []
    near = args.margin + 10.0
    worst_by_corner = {}
    for corner, name in CORNERS.items():
        merged = {}
        classes = {}
        for pin in touched:
            value = least(signoff, name, pin)
            if value is not None and pin in flow[corner]:
                merged[pin] = value
                start = (signoff[name, "func"].get(pin) or signoff[name, "shift"][pin])[1]
                classes[pin] = path_class(pin, start, clocks)
        count_lines.append(f"{name}: {len(merged)} compared, "
                           f"{sum(1 for pin in touched if pin not in flow[corner])} not timed by the flow session, "
                           f"{sum(1 for pin in touched if least(signoff, name, pin) is None)} "
                           f"with no hold check in sign-off")
        if not merged:
            print(f"hold_gap: FAIL no endpoint compared at {name}")
            return 1
        gaps = {pin: flow[corner][pin] - merged[pin] for pin in merged}
        rows.append(stats_row(f"{name} all", gaps))
        for kind in CLASSES:
            subset = {pin: gap for pin, gap in gaps.items() if classes[pin] == kind}
            if subset:
                rows.append(stats_row(f"{name} {kind}", subset))
        close = {pin: gap for pin, gap in gaps.items() if flow[corner][pin] <= near}
        if close:
            rows.append(stats_row(f"{name} flow <= {near:g} ps", close))
        for mode in MODES:
            rows.append(stats_row(f"{name} {mode} only", {pin: flow[corner][pin] - signoff[name, mode][pin][0]
                                                          for pin in merged if pin in signoff[name, mode]}))
        estimate = {pin: flow[corner][pin] - routed[corner][pin] for pin in merged if pin in routed[corner]}
        rows.append(stats_row(f"{name} flow - routed", estimate))
        rows.append(stats_row(f"{name} routed - sign-off",
                              {pin: routed[corner][pin] - merged[pin] for pin in merged if pin in routed[corner]}))
        if stage_signoff:
            stage = {pin: flow[corner][pin] - least(stage_signoff, name, pin) for pin in merged
                     if least(stage_signoff, name, pin) is not None}
            rows.append(stats_row(f"{name} against stages' sign-off", stage))

        worst = max(gaps, key=gaps.get)
        worst_by_corner[name] = gaps[worst]
        worst_lines.append(f"worst optimistic gap {name}: {gaps[worst]:+.2f} ps at {worst} ({classes[worst]} path, "
                           f"flow {flow[corner][worst]:+.2f}, sign-off {merged[worst]:+.2f})")
        for kind in CLASSES:
            subset = [pin for pin in gaps if classes[pin] == kind]
            if subset:
                pin = max(subset, key=gaps.get)
                worst_lines.append(f"  {kind:15} {gaps[pin]:+.2f} ps at {pin} (flow {flow[corner][pin]:+.2f}, "
                                   f"sign-off {merged[pin]:+.2f})")
        for pin in sorted(merged, key=lambda pin: -gaps[pin]):
            detail.append(f"{name}\t{pin}\t{classes[pin]}\t{flow[corner][pin]:.3f}\t"
                          f"{routed[corner].get(pin, float('nan')):.3f}\t{merged[pin]:.3f}\t{gaps[pin]:.3f}\t"
                          f"{touched[pin]}")

    lines.append("Gap in ps. 'flow - routed' is the estimate against extraction, both in two-corner sessions; "
                 "'routed - sign-off' is what the two-corner session alone adds.")
    lines.append(text_table(HEADER, rows))
    lines += count_lines + [""] + worst_lines
    worse = max(worst_by_corner, key=worst_by_corner.get)
    lines += [f"worse corner: {worse}, worst optimistic gap {worst_by_corner[worse]:+.2f} ps", ""]

    # SCAN INPUT 0
    lines.append("scan_in[0] path, hold slack in ps (stages' sign-off: the sign-off of the stages' own database):")
    scan_rows = []
    for row in scan_inputs:
        if row["port"] != "scan_in[0]":
            continue
        pin = row["endpoint"]
        for corner, name in CORNERS.items():
            values = [flow[corner].get(pin), routed[corner].get(pin)]
            values += [signoff[name, mode].get(pin, (None,))[0] for mode in MODES]
            if stage_signoff:
                values.append(least(stage_signoff, name, pin))
            cells = ["-" if value is None else f"{value:+.2f}" for value in values]
            signoff_least = least(signoff, name, pin)
            gap = "-" if signoff_least is None or values[0] is None else f"{values[0] - signoff_least:+.2f}"
            scan_rows.append([pin, name, *cells, gap])
    if not scan_rows:
        print("hold_gap: FAIL scan_in[0] reaches no endpoint")
        return 1
    header = ["endpoint", "corner", "flow", "routed", "func", "shift"]
    header += ["stages' sign-off"] if stage_signoff else []
    lines.append(text_table(header + ["flow gap"], scan_rows))

    report = Path(args.report)
    report.write_text("\n".join(lines) + "\n")
    (report.parent / "gaps.tsv").write_text(
        "# written by survey/hold_gap.py\n"
        "corner\tendpoint\tclass\tflow_ps\trouted_ps\tsignoff_ps\tgap_ps\thold_buffers\n" + "\n".join(detail) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
