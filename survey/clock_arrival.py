#!/usr/bin/env python3

import argparse
import collections
import math
import re
import statistics
import sys
from pathlib import Path

sys.dont_write_bytecode = True
from tables import SurveyError, number, read_table, summary, text_table  # noqa: E402

CORNERS = ("FF", "SS")
BIN_PS = 2.5
SKEW_BAR_PS = 5.0


def read_sinks(path):
    sinks = {}
    for row in read_table(path, ["sink", "gate", "clock", "nominal_ps"]):
        sinks[row["sink"]] = (row["gate"], number(row["nominal_ps"], path, "latency"))
    return sinks


def read_gates(path):
    return {row["gate"]: (row["parent"], row["cell"], number(row["nominal_ps"], path, "latency"))
            for row in read_table(path, ["gate", "parent", "cell", "nominal_ps"])}


# A gate is named after the register that most of its sinks belong to.
def register_name(sink):
    instance = sink.rsplit("/", 1)[0]
    return re.sub(r"(\[\d+\])?\$.*$", "", instance)


def group_label(sinks):
    names = collections.Counter(register_name(sink) for sink in sinks)
    name, _ = names.most_common(1)[0]
    return name if len(names) == 1 else f"{name} +{len(names) - 1}"


def signoff_sinks(path):
    latencies = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("sink\t"):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4:
                    raise SurveyError(f"{path}: can't parse sink line")
                latencies[fields[2]] = number(fields[3], path, "latency") * 1000.0
    if not latencies:
        raise SurveyError(f"{path}: no sink lines")
    return latencies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder of the clock sessions' tables")
    parser.add_argument("--signoff", required=True, help="sign-off output folder, for the cross-check")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    work = Path(args.work)

    try:
        sinks = {corner: read_sinks(work / f"sinks_{corner}.tsv") for corner in CORNERS}
        gates = {corner: read_gates(work / f"gates_{corner}.tsv") for corner in CORNERS}
        transfers = read_table(work / "transfers.tsv", ["buffer", "launch", "endpoint", "capture", "hold_slack_ps"])
        port_registers = read_table(work / "port_registers.tsv", ["port", "register", "gate"])
        reference = {corner: signoff_sinks(Path(args.signoff) / f"timing/func/{corner}/sta.tsv")
                     for corner in CORNERS}
    except SurveyError as error:
        print(f"clock_arrival: FAIL {error}")
        return 1
    if set(sinks["FF"]) != set(sinks["SS"]):
        print("clock_arrival: FAIL the FF and SS sessions found different sinks")
        return 1

    lines = ["# written by survey/clock_arrival.py",
             f"database {args.odb}, func mode, sign-off SPEF, one corner a session",
             "latency: nominal clock arrival (mean of early and late) at the clock pin, rise, from the clk port", ""]

    # CROSS-CHECK
    for corner in CORNERS:
        common = [sink for sink in sinks[corner] if sink in reference[corner]]
        if len(common) < 0.99 * len(reference[corner]):
            print(f"clock_arrival: FAIL only {len(common)} of sign-off's {len(reference[corner])} {corner} sinks found")
            return 1
        difference = max(abs(sinks[corner][sink][1] - reference[corner][sink]) for sink in common)
        lines.append(f"{corner}: {len(common)} sinks match sign-off's sink table, largest difference "
                     f"{difference:.3f} ps")
    lines.append("")

    # GATE GROUPS
    groups = collections.defaultdict(list)
    for sink, (gate, _) in sinks["FF"].items():
        kind = "banks" if re.search(r"/(rclk|wclk)$", sink) else gate
        groups[kind].append(sink)
    port_gates = collections.Counter(row["gate"] for row in port_registers)
    rows = []
    table = ["# written by survey/clock_arrival.py", "gate\tlabel\tparent\tsinks\tport_registers\t"
             + "\t".join(f"{corner}_{figure}_ps" for corner in CORNERS
                         for figure in ("gate", "mean", "min", "max", "stdev", "spread"))]
    for group in sorted(groups, key=lambda group: statistics.fmean(sinks["FF"][sink][1] for sink in groups[group])):
        members = groups[group]
        figures = []
        for corner in CORNERS:
            values = [sinks[corner][sink][1] for sink in members]
            gate_latency = gates[corner][group][2] if group in gates[corner] else math.nan
            figures.append((gate_latency, statistics.fmean(values), min(values), max(values),
                            statistics.pstdev(values), max(values) - min(values)))
        parent = gates["FF"][group][0] if group in gates["FF"] else "-"
        label = group_label(members)
        table.append("\t".join([group, label, parent, str(len(members)), str(port_gates.get(group, 0))]
                               + [f"{value:.2f}" for figure in figures for value in figure]))
        ff, ss = figures
        rows.append([group, label[:44], len(members), port_gates.get(group, 0) or "",
                     f"{ff[1]:.1f}", f"{ff[2]:.1f}-{ff[3]:.1f}", f"{ff[4]:.1f}",
                     f"{ss[1]:.1f}", f"{ss[2]:.1f}-{ss[3]:.1f}", f"{ss[4]:.1f}"])
    (work / "gate_latency.tsv").write_text("\n".join(table) + "\n")
    lines.append("Sink latency by clock gate ('root': no gate; ports: product port registers behind the gate), ps:")
    lines.append(text_table(["gate", "label", "sinks", "ports", "FF mean", "FF range", "FF stdev", "SS mean",
                             "SS range", "SS stdev"], rows))
    lines.append("")
    lines.append("Product port registers (registers that a prod_* input reaches first) by gate: "
                 + ", ".join(f"{gate} {count}" for gate, count in port_gates.most_common()))
    lines.append("")

    # FUNCTIONAL HOLD TRANSFERS
    # The limiting transfer of a chain is the worst hold path through its
    # topmost functional buffer, the one that repair put the chain in for.
    # Every other endpoint behind the chain is counted once more as a pair.
    def latency_of(pin):
        if pin in sinks["FF"]:
            return sinks["FF"][pin]
        gate = pin.removesuffix("/CLK")
        if gate in gates["FF"]:
            return "gate " + gate, gates["FF"][gate][2]
        return None

    limiting = {}
    pairs = {}
    skipped = collections.Counter()
    for row in transfers:
        launch, capture = latency_of(row["launch"]), latency_of(row["capture"])
        slack = number(row["hold_slack_ps"], work / "transfers.tsv", "slack")
        if launch is None or capture is None:
            skipped["from or to a port"] += 1
            continue
        entry = (launch[0], capture[0], capture[1] - launch[1], slack)
        key = (row["launch"], row["capture"])
        if key not in pairs or slack < pairs[key][3]:
            pairs[key] = entry
        if row["buffer"] not in limiting or slack < limiting[row["buffer"]][1][3]:
            limiting[row["buffer"]] = (key, entry)
    if not limiting:
        print("clock_arrival: FAIL no functional transfer between registers")
        return 1
    skews = [entry[2] for _, entry in limiting.values()]
    figures = summary(skews)
    tops = {row["buffer"] for row in transfers}
    lines.append(f"Functional hold transfers: {len(tops)} chain tops; {len(limiting)} limiting transfers between "
                 f"registers ({len({key for key, _ in limiting.values()})} distinct register pairs); "
                 f"{len(transfers)} paths through the tops in all"
                 + "".join(f", {count} {why}" for why, count in skipped.items()))
    lines.append(f"capture less launch latency at FF of the limiting transfers, ps: mean {figures['mean']:+.2f}, "
                 f"stdev {figures['stdev']:.2f}, p10 {figures['p10']:+.2f}, p50 {figures['p50']:+.2f}, "
                 f"p90 {figures['p90']:+.2f}, p99 {figures['p99']:+.2f}, min {figures['min']:+.2f}, "
                 f"max {figures['max']:+.2f}")
    above = sum(1 for skew in skews if skew > SKEW_BAR_PS)
    lines.append(f"above {SKEW_BAR_PS:g} ps: {above} of {len(skews)} ({100.0 * above / len(skews):.1f}%)")
    every = [entry[2] for entry in pairs.values()]
    lines.append(f"every register pair behind the chains ({len(every)}): mean {statistics.fmean(every):+.2f} ps, "
                 f"above {SKEW_BAR_PS:g} ps {sum(1 for skew in every if skew > SKEW_BAR_PS)}")
    lines.append("")

    histogram = collections.Counter(math.floor(skew / BIN_PS) for skew in skews)
    low, high = min(histogram), max(histogram)
    scale = max(histogram.values()) / 50.0
    lines.append(f"Histogram of the limiting transfers' skew at FF, {BIN_PS} ps bins:")
    for index in range(low, high + 1):
        count = histogram.get(index, 0)
        lines.append(f"{index * BIN_PS:+7.1f} to {(index + 1) * BIN_PS:+7.1f}  {count:5d}  "
                     + "#" * math.ceil(count / scale))
    lines.append("")

    crossings = collections.defaultdict(list)
    for _, (launch_gate, capture_gate, skew, _) in limiting.values():
        crossings[launch_gate, capture_gate].append(skew)
    labels = {group: group_label(groups[group]) for group in groups}
    rows = []
    for (launch_gate, capture_gate), values in sorted(crossings.items(), key=lambda item: -len(item[1])):
        rows.append([f"{launch_gate} ({labels.get(launch_gate, '-')[:30]})",
                     f"{capture_gate} ({labels.get(capture_gate, '-')[:30]})", len(values),
                     f"{statistics.fmean(values):+.1f}", f"{max(values):+.1f}"])
    lines.append("Gate pairs that the limiting transfers cross (launch gate to capture gate), skew at FF in ps:")
    lines.append(text_table(["launch gate", "capture gate", "chains", "mean skew", "max skew"], rows))

    (work / "transfer_skew.tsv").write_text(
        "# written by survey/clock_arrival.py\n"
        "chain_top\tlaunch\tcapture\tlaunch_gate\tcapture_gate\tskew_FF_ps\thold_slack_FF_ps\n"
        + "\n".join(f"{top}\t{launch}\t{capture}\t{entry[0]}\t{entry[1]}\t{entry[2]:.2f}\t{entry[3]:.2f}"
                    for top, ((launch, capture), entry) in sorted(limiting.items(), key=lambda item: -item[1][1][2]))
        + "\n")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
