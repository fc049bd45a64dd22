import argparse
import ast
import math
import os
import re
import statistics
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = ("SS", "TT", "FF")
TABLE_COLUMNS = ["port", "direction", "net", "cells", "buffer", "master", "distance_um", "wire_um", "cap_ff",
                 "coupling_ff", "buffer_net_ff", "elmore_ps", "note"]
NUMERIC_COLUMNS = ("cells", "distance_um", "wire_um", "cap_ff", "coupling_ff", "buffer_net_ff", "elmore_ps")

# Loads of a pin net. The bound is proposed on capacitance or length, which
# placement and routing control directly, and the Elmore delay is shown
# beside them.
METRICS = {"fF": ("cap_ff", "capacitance", 2), "um": ("wire_um", "wire length", 1), "ps": ("elmore_ps", "Elmore delay", 2)}
PROPOSED_FROM = ("fF", "um")
NAMES = {"setup": "setup", "hold": "hold", "late": "clock to output"}

# Figures that check_views.tcl writes beside the port figures, each port
# figure with two decimals
OTHER_FIGURES = {"unannotated_open_drivers", "insertion", "reference", "bank_ports"}
FIGURE_VALUE = re.compile(r"-?\d+\.\d\d")

# Slack files of the release, one per mode and corner
TIMING_MODES = ("func", "shift")
TIMING_CORNERS = ("SS", "FF")


class InputError(Exception):
    pass


# TOLERANCE
# The constants are read from views_report.py without running it, and its
# comparison is mirrored in outside(), so both scripts mark the same arcs.
def read_rule(path):
    if not os.path.exists(path):
        raise InputError(f"{path}: missing")
    with open(path) as stream:
        tree = ast.parse(stream.read(), path)
    values = {}
    for node in tree.body:
        if isinstance(node, ast.Assign) and len(node.targets) == 1 and isinstance(node.targets[0], ast.Name):
            if node.targets[0].id in ("TOLERANCE_PS", "TOLERANCE_PESSIMISTIC", "COMPARED"):
                values[node.targets[0].id] = ast.literal_eval(node.value)
    for name in ("TOLERANCE_PS", "TOLERANCE_PESSIMISTIC", "COMPARED"):
        if name not in values:
            raise InputError(f"{path}: no {name}")
    return values["TOLERANCE_PS"], values["TOLERANCE_PESSIMISTIC"], values["COMPARED"]


def allowed(rule, kind, difference, block):
    tolerance, pessimistic, signs = rule
    if difference * signs[kind] > 0:
        return max(tolerance, pessimistic * abs(block))
    return tolerance


def outside(rule, kind, difference, block):
    return abs(difference) > allowed(rule, kind, difference, block)


# INPUTS
def read_table(path):
    if not os.path.exists(path):
        raise InputError(f"{path}: missing")
    ports = {}
    with open(path) as stream:
        lines = stream.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != TABLE_COLUMNS:
        raise InputError(f"{path}:1: header is not {' '.join(TABLE_COLUMNS)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(TABLE_COLUMNS):
            raise InputError(f"{path}:{number}: {len(fields)} fields, not {len(TABLE_COLUMNS)}")
        row = dict(zip(TABLE_COLUMNS, fields))
        if row["direction"] not in ("input", "output"):
            raise InputError(f"{path}:{number}: direction {row['direction']}")
        for column in NUMERIC_COLUMNS:
            if row[column] == "-":
                row[column] = None
                continue
            try:
                row[column] = float(row[column])
            except ValueError:
                raise InputError(f"{path}:{number}: {column} is '{row[column]}'")
            if not math.isfinite(row[column]):
                raise InputError(f"{path}:{number}: {column} is '{row[column]}'")
        if row["port"] in ports:
            raise InputError(f"{path}:{number}: {row['port']} given twice")
        ports[row["port"]] = row
    if not ports:
        raise InputError(f"{path}: no ports")
    return ports


def read_figures(path):
    if not os.path.exists(path):
        raise InputError(f"{path}: missing")
    figures = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.endswith("\n"):
                raise InputError(f"{path}:{number}: ends within the line '{line}'")
            fields = line.split()
            if fields and fields[0] in ("setup", "hold", "late", "early"):
                if len(fields) != 3 or not FIGURE_VALUE.fullmatch(fields[2]):
                    raise InputError(f"{path}:{number}: not a port figure: '{line.rstrip()}'")
                key = (fields[0], fields[1])
                if key in figures:
                    raise InputError(f"{path}:{number}: {fields[0]} {fields[1]} given twice")
                figures[key] = float(fields[2])
            elif not fields or fields[0] not in OTHER_FIGURES:
                raise InputError(f"{path}:{number}: line not understood: '{line.rstrip()}'")
    if not figures:
        raise InputError(f"{path}: no port figures")
    return figures


# Model less block for every compared arc, as {(kind, port): {corner: (difference, block)}}
def read_differences(checks, rule):
    differences = {}
    arcs_by_corner = {}
    for corner in CORNERS:
        block = read_figures(os.path.join(checks, f"block_{corner}.txt"))
        model = read_figures(os.path.join(checks, f"model_{corner}.txt"))
        compared = {key for key in set(block) | set(model) if key[0] in rule[2]}
        for key in sorted(compared):
            if key not in block or key not in model:
                side = "block" if key in block else "model"
                raise InputError(f"{corner}: {NAMES[key[0]]} at {key[1]} only in the {side} figures")
            differences.setdefault(key, {})[corner] = (model[key] - block[key], block[key])
        arcs_by_corner[corner] = compared
    for corner in CORNERS[1:]:
        for key in sorted(arcs_by_corner[CORNERS[0]] ^ arcs_by_corner[corner]):
            present = CORNERS[0] if key in arcs_by_corner[CORNERS[0]] else corner
            raise InputError(f"{NAMES[key[0]]} at {key[1]} is given at {present} only, of {CORNERS[0]} and {corner}")
    return differences


# Worst slack per port from the release timing, as
# {(mode, corner): {(kind, port): (slack, startpoint, endpoint)}}. The
# block's own worst path comes as kind worst_hold or worst_setup and port
# "block".
def read_port_slacks(directory, ports):
    slacks = {}
    for mode in TIMING_MODES:
        for corner in TIMING_CORNERS:
            path = os.path.join(directory, f"release_{mode}_{corner}.txt")
            if not os.path.exists(path):
                raise InputError(f"{path}: missing")
            worst = {}
            with open(path) as stream:
                for number, line in enumerate(stream, 1):
                    fields = line.split()
                    if len(fields) != 5 or fields[0] not in ("hold", "setup", "worst_hold", "worst_setup") \
                            or fields[0].startswith("worst") != (fields[1] == "block"):
                        raise InputError(f"{path}:{number}: line not understood: '{line.rstrip()}'")
                    kind, port, value, start, end = fields
                    try:
                        slack = float(value)
                    except ValueError:
                        raise InputError(f"{path}:{number}: slack is '{value}'")
                    if not math.isfinite(slack):
                        raise InputError(f"{path}:{number}: slack is '{value}'")
                    if port not in ports and port != "block":
                        raise InputError(f"{path}:{number}: {port} is not a port of the table")
                    if (kind, port) not in worst or slack < worst[(kind, port)][0]:
                        worst[(kind, port)] = (slack, start, end)
            if not any(kind == "hold" for kind, _ in worst):
                raise InputError(f"{path}: no hold lines")
            slacks[(mode, corner)] = worst
    return slacks


# OUTPUT
def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def figure(value, digits):
    return "-" if value is None else f"{value:.{digits}f}"


def load_order(ports):
    return sorted(ports, key=lambda port: (-(ports[port]["cap_ff"] or 0.0), port))


# Survey rows, one for each arc of a port, and one for a port without an arc
def survey_rows(ports, differences, rule, mark="*"):
    rows = []
    for port in load_order(ports):
        row = ports[port]
        pin_net = [port, row["direction"], row["master"], figure(row["distance_um"], 1), figure(row["wire_um"], 1),
                   figure(row["cap_ff"], 2), figure(row["elmore_ps"], 2), figure(row["buffer_net_ff"], 2)]
        kinds = [kind for kind in rule[2] if (kind, port) in differences]
        if not kinds:
            rows.append(pin_net + ["-", "", "", "", "no arc"])
        for kind in kinds:
            cells = []
            missed = False
            for corner in CORNERS:
                difference, block = differences[(kind, port)][corner]
                out = outside(rule, kind, difference, block)
                missed |= out
                cells.append(f"{difference:+.2f}{mark if out else ''}")
            rows.append(pin_net + [NAMES[kind]] + cells + ["outside" if missed else "within"])
    return rows


SURVEY_HEADER = ["port", "direction", "port buffer", "distance um", "wire um", "net fF", "Elmore ps",
                 "buffer net fF", "arc", *CORNERS, "result"]


# THRESHOLD
# Worst share of the tolerance that a port's arcs use over the corners
def port_usage(ports, differences, rule):
    usage = {}
    for (kind, port), corners in differences.items():
        for difference, block in corners.values():
            share = abs(difference) / allowed(rule, kind, difference, block)
            usage[port] = max(usage.get(port, 0.0), share)
    return usage


def separation(ports, usage, column):
    loads = {port: ports[port][column] for port in usage}
    missing = sorted(port for port, load in loads.items() if load is None)
    if missing:
        raise InputError(f"no {column} for {' '.join(missing[:5])}, which have arcs")
    failing = [port for port in usage if usage[port] > 1.0]
    passing = [port for port in usage if usage[port] <= 1.0]
    result = {"column": column, "failing": failing}
    if failing and passing:
        lowest = min(failing, key=lambda port: loads[port])
        highest = max(passing, key=lambda port: loads[port])
        result.update(lowest=lowest, highest=highest,
                      overlap=(loads[highest] - loads[lowest]) / loads[lowest],
                      above=sorted(port for port in passing if loads[port] >= loads[lowest]))

    # Margin from a straight line of tolerance share on load: twice the
    # scatter about the line, taken back to load through its slope
    slope, intercept = statistics.linear_regression([loads[port] for port in usage], [usage[port] for port in usage])
    scatter = statistics.pstdev([usage[port] - slope * loads[port] - intercept for port in usage])
    result.update(slope=slope, intercept=intercept, scatter=scatter)
    if slope > 0:
        result["margin"] = 2 * scatter / slope
        result["at_tolerance"] = (1.0 - intercept) / slope
    return result


def proposed_bound(ports, found):
    if "lowest" not in found or "margin" not in found:
        return None
    limit = min(ports[found["lowest"]][found["column"]], found["at_tolerance"])
    bound = math.floor((limit - found["margin"]) * 10) / 10
    return bound if bound > 0 else None


def parse_bound(text):
    match = re.fullmatch(r"(\d+(?:\.\d*)?)\s*(fF|um|ps)", text)
    if not match:
        raise InputError(f"--bound {text}: give a capacitance in fF, a length in um or an Elmore delay in ps, "
                         "as 5.2fF, 30um or 4ps")
    return float(match.group(1)), match.group(2)


def write_rst(path, rows):
    escaped = [[str(cell).replace("*", "\\*") for cell in row] for row in rows]
    with open(path + ".tmp", "w") as stream:
        stream.write("\n".join(table(SURVEY_HEADER, escaped)) + "\n")
    os.replace(path + ".tmp", path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default=os.path.join(ROOT, "build/eco/survey/pin_nets.tsv"))
    parser.add_argument("--checks", default=os.path.join(ROOT, "build/views/check"))
    parser.add_argument("--rule", default=os.path.join(ROOT, "flow/views/views_report.py"))
    parser.add_argument("--bound", help="a bound on the pin net, as 5.2fF, 30um or 4ps, in place of the proposed one")
    parser.add_argument("--rst", help="also write the survey table as reStructuredText to this file")
    parser.add_argument("--timing", help="folder of release_<mode>_<corner>.txt worst slacks per port")
    args = parser.parse_args()

    rule = read_rule(args.rule)
    ports = read_table(args.table)
    differences = read_differences(args.checks, rule)
    unknown = sorted({port for _, port in differences} - set(ports))
    if unknown:
        raise InputError(f"{args.table}: no row for {' '.join(unknown[:5])}")
    given = parse_bound(args.bound) if args.bound else None
    slacks = read_port_slacks(args.timing, ports) if args.timing else None

    # PIN NETS AGAINST THE MODEL
    tolerance, pessimistic, signs = rule
    rows = survey_rows(ports, differences, rule)
    outside_arcs = sum(cell.endswith("*") for row in rows for cell in row[9:12])
    report = ["PIN NETS AND THE MODEL LESS THE BLOCK",
              f"Model figure less the block's in ps, per corner. * marks an arc outside the tolerance of "
              f"{os.path.relpath(args.rule, ROOT)},",
              f"mirrored here: at most {tolerance:g} ps, or on the pessimistic side at most {tolerance:g} ps or "
              f"{pessimistic * 100:g}% of the block's figure, with",
              "the pessimistic side " + ", ".join(f"{'+' if sign > 0 else '-'} for {NAMES[kind]}"
                                                  for kind, sign in signs.items()) + ".", ""]
    report += table(SURVEY_HEADER, rows)

    # The hold sign is checked by reversing it, because a lower model hold
    # lets the chip hold less and is the optimistic side.
    flipped = (tolerance, pessimistic, {**signs, "hold": -signs["hold"]})
    changed = [(port, corner) for (kind, port), corners in differences.items() if kind == "hold"
               for corner, (difference, block) in corners.items()
               if outside(rule, kind, difference, block) != outside(flipped, kind, difference, block)]
    report += ["", f"With the hold sign reversed, {len(changed)} hold arcs change between within and outside"
               + (": " + " ".join(f"{port} {corner}" for port, corner in changed[:8]) if changed else ".")]

    # PORT BUFFERS
    groups = {}
    usage = port_usage(ports, differences, rule)
    for port, share in usage.items():
        group = groups.setdefault((ports[port]["master"], ports[port]["direction"]), [])
        group.append(port)
    buffer_rows = []
    for (master, direction), members in sorted(groups.items()):
        loads = [ports[port]["cap_ff"] for port in members]
        buffer_rows.append([master, direction, len(members), sum(usage[port] > 1.0 for port in members),
                            f"{min(loads):.2f} to {max(loads):.2f}"])
    report += ["", "PORT BUFFERS OF PORTS WITH ARCS", ""]
    report += table(["port buffer", "direction", "ports", "outside", "net fF"], buffer_rows)

    # THRESHOLD
    found = {unit: separation(ports, usage, column) for unit, (column, _, _) in METRICS.items()}
    failing = found["fF"]["failing"]
    report += ["", "LOAD AT WHICH ARCS LEAVE TOLERANCE",
               "Over the ports with arcs. Overlap is the highest passing load less the lowest failing one, over "
               "the lowest",
               "failing one (negative: a clean gap). The fit is the worst share of tolerance that a port uses, "
               "on its load.", ""]
    threshold_rows = []
    for unit, result in found.items():
        column, label, digits = METRICS[unit]
        if "lowest" in result:
            lowest, highest = result["lowest"], result["highest"]
            cells = [f"{ports[lowest][column]:.{digits}f} ({lowest})", f"{ports[highest][column]:.{digits}f} ({highest})",
                     f"{result['overlap'] * 100:+.1f}%", len(result["above"])]
        else:
            cells = ["-", "-", "-", "-"]
        fit = f"{result['slope']:.4f} per {unit}, scatter {result['scatter']:.3f}"
        margin = f"{result['margin']:.{digits}f} {unit}" if "margin" in result else "-"
        threshold_rows.append([label] + cells + [fit, margin])
    report += table(["load", "lowest failing", "highest passing", "overlap", "passing above", "fit", "margin"],
                    threshold_rows)

    chosen = None
    bound = None
    candidates = [unit for unit in PROPOSED_FROM if "lowest" in found[unit]]
    if candidates:
        chosen = min(candidates, key=lambda unit: found[unit]["overlap"])
        result = found[chosen]
        column, label, digits = METRICS[chosen]
        bound = proposed_bound(ports, result)
        report += ["", f"Of capacitance and wire length, the {label} separates the passing and failing ports better.",
                   "Proposed bound: " + (f"{bound:.1f} {chosen}" if bound is not None else "none")
                   + f", the lower of the lowest failing {label} ({ports[result['lowest']][column]:.{digits}f} "
                   f"{chosen}) and the fitted load",
                   f"at full tolerance ({result['at_tolerance']:.{digits}f} {chosen}), less a margin of "
                   f"{result['margin']:.{digits}f} {chosen} (twice the scatter about the fit)."]
        for unit in METRICS:
            if unit == chosen or "lowest" not in found[unit]:
                continue
            other = proposed_bound(ports, found[unit])
            report.append(f"The same rule on the {METRICS[unit][1]} gives "
                          + (f"{other:.1f} {unit}" if other is not None else "no bound")
                          + f", with an overlap of {found[unit]['overlap'] * 100:+.1f}%.")
    elif not failing:
        report += ["", "No port is outside tolerance, so the data give no threshold."]

    if given:
        bound, chosen = given
        report += [f"Bound given: {bound:g} {chosen}."]

    over = []
    if chosen and bound is not None:
        column, label, digits = METRICS[chosen]
        over = sorted((port for port in ports if ports[port][column] is not None and ports[port][column] > bound),
                      key=lambda port: (-ports[port][column], port))
        over_rows = [[port, ports[port]["direction"], figure(ports[port]["cap_ff"], 2),
                      figure(ports[port]["wire_um"], 1), figure(ports[port]["elmore_ps"], 2),
                      figure(ports[port]["distance_um"], 1),
                      f"{usage[port] * 100:.0f}%" if port in usage else "-",
                      ("outside" if usage[port] > 1.0 else "within") if port in usage else "no arc"]
                     for port in over]
        report += ["", f"PORTS OVER {bound:g} {chosen}", ""]
        report += table(["port", "direction", "net fF", "wire um", "Elmore ps", "distance um", "tolerance used", "result"],
                        over_rows) if over_rows else ["none"]
        unmeasured = sorted(port for port in ports if ports[port][column] is None)
        if unmeasured:
            report += [f"Without a {label}: {' '.join(unmeasured)}"]

    # RELEASE TIMING
    if slacks is not None:
        report += ["", "WORST HOLD PER PORT IN THE RELEASE", ""]
        report += table(*hold_table(ports, slacks))
        for mode in TIMING_MODES:
            for corner in TIMING_CORNERS:
                worst = slacks[(mode, corner)].get(("worst_hold", "block"))
                if worst:
                    report.append(f"Block worst hold, {mode} {corner}: {worst[0]:.2f} ps, {worst[1]} to {worst[2]}")

    if args.rst:
        write_rst(args.rst, rows)
        report += ["", f"Survey table written to {args.rst}"]

    outside_ports = sorted(port for port in usage if usage[port] > 1.0)
    summary = f"survey: {len(ports)} ports, {len(usage)} with arcs, {outside_arcs} arcs on {len(outside_ports)} " \
              f"ports outside tolerance"
    if chosen and bound is not None:
        summary += f", {'given' if given else 'proposed'} bound {bound:g} {chosen} on the {METRICS[chosen][1]}, " \
                   f"{len(over)} ports over it"
    report += ["", summary]
    print("\n".join(report))


# The worst hold path of each port per mode at SS and FF, beside its pin net
def hold_table(ports, slacks):
    header = ["port", "net fF", "wire um"]
    for mode in TIMING_MODES:
        for corner in TIMING_CORNERS:
            header += [f"{mode} {corner} ps", f"{mode} {corner} other end"]
    rows = []
    for port in load_order(ports):
        row = [port, figure(ports[port]["cap_ff"], 2), figure(ports[port]["wire_um"], 1)]
        found = False
        for mode in TIMING_MODES:
            for corner in TIMING_CORNERS:
                worst = slacks[(mode, corner)].get(("hold", port))
                if worst:
                    found = True
                    row += [f"{worst[0]:.2f}", worst[2] if worst[1] == port else worst[1]]
                else:
                    row += ["-", "-"]
        if found:
            rows.append(row)
    return header, rows


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError) as error:
        print(f"survey: FAIL, {error}")
        sys.exit(1)
