import argparse
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")
STEPS = ["netlist", "power_netlist", "gds"] \
    + [f"{step}_{corner}" for corner in CORNERS for step in ("library", "block", "model")] \
    + ["constraints_func_SS", "constraints_func_FF", "constraints_shift_SS"]

# TOLERANCE
# The model lumps each port net onto its driver. On an input this moves the
# driver's delay by a picosecond or two either way. On an output the lumped
# net hides the wire's resistance from the driver, so the model can only come
# out later than the block, by close to 3% on the longest port nets. A figure
# is therefore within tolerance when it is no more than 2 ps below the
# block's on the optimistic side, and no more than 2 ps or 3% of the block's
# figure beyond it on the pessimistic side.
TOLERANCE_PS = 2.0
TOLERANCE_PESSIMISTIC = 0.03

# Kinds compared, and the sign of a pessimistic model error
COMPARED = {"setup": 1, "hold": 1, "late": 1}
NAMES = {"setup": "setup", "hold": "hold", "late": "clock to output"}

# PORT BUDGETS
# Product port and record port, checked on the SS model
BUDGET_GROUPS = [
    ("product inputs", "input", r"prod_(valid|re|im|weight|addr|tag)(\[\d+\])?"),
    ("rec_tready", "input", r"rec_tready"),
    ("prod_ready", "output", r"prod_ready"),
    ("rec_tvalid", "output", r"rec_tvalid"),
    ("rec_tdata", "output", r"rec_tdata(\[\d+\])?"),
    ("rec_tlast", "output", r"rec_tlast"),
]


def read_figures(path):
    figures = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            figures.setdefault(fields[0], []).append(fields[1:])
    return figures


def port_figures(figures):
    found = {}
    for kind in ("setup", "hold", "late", "early"):
        for port, value in figures.get(kind, []):
            found[(kind, port)] = float(value)
    return found


def one(figures, key):
    if key not in figures:
        misses.append(f"figure {key} is missing")
        return ["?", "?"]
    return figures[key][0]


def last_error(log):
    if not os.path.exists(log):
        return "no log"
    with open(log) as stream:
        lines = [line.strip() for line in stream if re.search(r"\berror\b", line, re.I)]
    return lines[-1] if lines else "no error line in the log"


def sdc_budgets(path):
    period = uncertainty = None
    budgets = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"create_clock -name clk -period (\S+)", line)
            if match:
                period = float(match.group(1))
            match = re.match(r"set_clock_uncertainty -setup (\S+) clk$", line.strip())
            if match:
                uncertainty = float(match.group(1))
            match = re.match(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{clk\}\] -max .*"
                             r"-reference_pin \[get_pins \{([^}]+)\}\] \[get_ports \{([^}]+)\}\]", line)
            if match:
                budgets[match.group(4)] = (match.group(1), float(match.group(2)), match.group(3))
    if period is None or uncertainty is None or not budgets:
        sys.exit(f"views_report: {path} lacks the clk period, its setup uncertainty or the port delays")
    return period, uncertainty, budgets


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--top", required=True)
args = parser.parse_args()
checks = os.path.join(args.views, "check")

misses = []
report = [f"{args.top} hand-off views, read back by make views-check (flow/views/views_report.py)"]
origin = os.path.join(args.views, "source", "origin.txt")
if os.path.exists(origin):
    with open(origin) as stream:
        report += [line.rstrip() for line in stream]
else:
    misses.append("source/origin.txt is missing")

# STEPS
results = {}
for step in STEPS:
    path = os.path.join(checks, f"{step}.txt")
    if os.path.exists(path):
        results[step] = read_figures(path)
    else:
        misses.append(f"{step}: did not finish ({last_error(os.path.join(checks, step + '.log'))})")

# Warnings from reading the views, other than a link of LEF masters without
# their Liberty, which the netlist sessions do on purpose
for step in STEPS:
    log = os.path.join(checks, f"{step}.log")
    if not os.path.exists(log):
        continue
    with open(log) as stream:
        for line in stream:
            if re.search(r"warning", line, re.I) and "ORD-2011" not in line \
                    and "unconstrained endpoint" not in line:
                misses.append(f"{step}: {line.strip()}")

lines = []
if "netlist" in results and "power_netlist" in results:
    netlist, power = results["netlist"], results["power_netlist"]
    chains = [int(length) for _, length in netlist["chain"]]
    lines.append(f"netlist: {one(netlist, 'instances')[0]} instances, {one(netlist, 'ports')[0]} ports as the LEF "
                 f"pins, {len(chains)} scan chains of {min(chains)} to {max(chains)} flops holding all "
                 f"{one(netlist, 'scan_flops')[0]} scan flops")
    logic = int(one(power, "instances")[0]) - int(one(power, "physical_only")[0])
    lines.append(f"power netlist: {one(power, 'instances')[0]} instances with VDD and VSS on every cell, "
                 f"{logic} of them with logic")
    if logic != int(one(netlist, "instances")[0]):
        misses.append(f"power netlist has {logic} logic instances, the netlist {one(netlist, 'instances')[0]}")
if "gds" in results:
    gds = results["gds"]
    lines.append(f"GDS: top {one(gds, 'top')[0]}, {' x '.join(one(gds, 'extent'))} um as the LEF size, "
                 f"{one(gds, 'cells')[0]} cells, without layout: {' '.join(one(gds, 'empty'))}")
for corner in CORNERS:
    step = f"library_{corner}"
    if step in results:
        library = results[step]
        lines.append(f"Liberty {corner}: {one(library, 'pins')[0]} pins as the LEF, "
                     f"{one(library, 'nom_voltage')[0]} V {one(library, 'nom_temperature')[0]} C as the {corner} cells, "
                     f"clock tree {one(library, 'min_clock_tree_path')[0]} to "
                     f"{one(library, 'max_clock_tree_path')[0]} ps, {one(library, 'estimate_marks')[0]} pins marked "
                     f"as estimates")
for corner in CORNERS:
    step = f"block_{corner}"
    if step in results:
        block = results[step]
        lines.append(f"SPEF {corner} on the routed database: {one(block, 'unannotated_open_drivers')[0]} drivers "
                     f"without parasitics, all with an open output")
        ports = one(block, "bank_ports")
        lines.append(f"bank paths {corner}: {ports[0]} ports with a path that starts or ends at a bank "
                     f"{' '.join(ports[1:])}".rstrip())
        library = results.get(f"library_{corner}")
        if library and one(library, "estimate_marks")[0] != ports[0]:
            misses.append(f"{corner}: {ports[0]} ports reach a bank, the model marks "
                          f"{one(library, 'estimate_marks')[0]} as estimates")
for step in ("constraints_func_SS", "constraints_func_FF", "constraints_shift_SS"):
    if step in results:
        figures = results[step]
        _, mode, corner = step.split("_")
        lines.append(f"netlist, SPEF and {mode} SDC at {corner}: worst setup slack {one(figures, 'setup')[0]} ps, "
                     f"worst hold slack {one(figures, 'hold')[0]} ps, "
                     f"{one(figures, 'unconstrained_endpoints')[0]} unconstrained endpoints "
                     f"({one(figures, 'max_delay_endpoints')[0]} bounded by set_max_delay alone)")
        if int(one(figures, "unconstrained_endpoints")[0]):
            misses.append(f"{step}: unconstrained endpoints")
        for kind in ("setup", "hold"):
            if float(one(figures, kind)[0]) < 0:
                misses.append(f"{step}: negative {kind} slack")
report += ["", "READ-BACK"] + lines

# MODEL AGAINST BLOCK
rows = []
early_rows = []
for corner in CORNERS:
    if f"block_{corner}" not in results or f"model_{corner}" not in results:
        continue
    block = port_figures(results[f"block_{corner}"])
    model = port_figures(results[f"model_{corner}"])
    for key in sorted(set(block) ^ set(model)):
        if key[0] in COMPARED:
            side = "block" if key in block else "model"
            misses.append(f"{corner}: {NAMES[key[0]]} at {key[1]} only in the {side}")
    for kind, sign in COMPARED.items():
        differences = [(model[key] - block[key], key[1]) for key in block if key[0] == kind and key in model]
        if not differences:
            misses.append(f"{corner}: no {NAMES[kind]} figures")
            continue
        outside = []
        for difference, port in differences:
            allowed = TOLERANCE_PS
            if difference * sign > 0:
                allowed = max(TOLERANCE_PS, TOLERANCE_PESSIMISTIC * abs(block[(kind, port)]))
            if abs(difference) > allowed:
                outside.append((difference, port))
        low = min(differences)
        high = max(differences)
        rows.append([corner, NAMES[kind], len(differences), f"{low[0]:+.2f} ({low[1]})", f"{high[0]:+.2f} ({high[1]})",
                     "pass" if not outside else f"{len(outside)} outside"])
        for difference, port in outside:
            misses.append(f"{corner}: {NAMES[kind]} at {port} is {model[(kind, port)]:.2f} ps in the model, "
                          f"{block[(kind, port)]:.2f} ps in the block")
    early = [(model[key] - block[key], key[1]) for key in block if key[0] == "early" and key in model]
    if early:
        high = max(early)
        early_rows.append([corner, len(early), f"{high[0]:+.2f} ({high[1]})"])
report += ["", "MODEL AGAINST BLOCK",
           "Model figure less the block's, in ps, for every port with the arc. Within tolerance: at most",
           f"{TOLERANCE_PS:.0f} ps optimistic, and at most {TOLERANCE_PS:.0f} ps or "
           f"{TOLERANCE_PESSIMISTIC * 100:.0f}% of the figure pessimistic.", ""]
report += table(["corner", "figure", "ports", "lowest", "highest", "result"], rows)
report += ["", "Not compared: the model has one clock-to-output table per pin, so its early arrival is its",
           "late one. Model early arrival less the block's earliest, in ps:", ""]
report += table(["corner", "ports", "highest"], early_rows)

# PORT BUDGETS
budget_rows = []
if "block_SS" in results and "model_SS" in results:
    period, uncertainty, budgets = sdc_budgets(os.path.join(args.views, f"{args.top}_func.sdc"))
    references = {name: float(value) for name, value in results["block_SS"].get("reference", [])}
    model = port_figures(results["model_SS"])
    block = port_figures(results["block_SS"])
    constant = []
    for label, direction, pattern in BUDGET_GROUPS:
        kind = "setup" if direction == "input" else "late"
        worst = None
        for port, (port_direction, delay, reference) in budgets.items():
            if port_direction != direction or not re.fullmatch(pattern, port):
                continue
            if (kind, port) not in model and (kind, port) not in block:
                constant.append(port)
                continue
            if (kind, port) not in model or reference not in references:
                misses.append(f"budget: no model {NAMES[kind]} or reference arrival for {port}")
                continue
            arrival = references[reference]
            if direction == "input":
                limit = period - uncertainty - delay - arrival
            else:
                limit = period - uncertainty - delay + arrival
            margin = limit - model[(kind, port)]
            if worst is None or margin < worst[0]:
                worst = (margin, port, delay, arrival, model[(kind, port)], limit)
        if worst is None:
            misses.append(f"budget: no port of {label} in the SDC")
            continue
        margin, port, delay, arrival, figure, limit = worst
        budget_rows.append([label, port, f"{delay:.0f}", f"{arrival:.1f}", f"{figure:.1f}", f"{limit:.1f}",
                            f"{margin:+.1f}"])
        if margin < 0:
            misses.append(f"budget: {port} {NAMES[kind]} {figure:.1f} ps over its limit of {limit:.1f} ps")
    report += ["", "PORT BUDGETS AT SS",
               f"From {args.top}_func.sdc: clk period {period:.0f} ps, setup uncertainty {uncertainty:.0f} ps, "
               "port delays against",
               "the clk arrival at their reference register in the block. An input's limit is period less "
               "uncertainty,",
               "port delay and that arrival, on the model's setup with the port driver's delay. An output's "
               "limit is",
               "period less uncertainty and port delay, plus that arrival, on the model's clock to output.", ""]
    report += table(["ports", "worst port", "delay", "arrival", "model", "limit", "margin"], budget_rows)
    if constant:
        report += ["", f"Ports without an arc in the block or the model (driven by a constant): {' '.join(constant)}"]

report += [""] + [f"MISS {miss}" for miss in misses]
if misses:
    report.append(f"views-check: FAIL, {len(misses)} {'miss' if len(misses) == 1 else 'misses'}")
else:
    report.append("views-check: PASS")
with open(os.path.join(args.views, "views_check.txt"), "w") as stream:
    stream.write("\n".join(report) + "\n")
print("\n".join(report))
sys.exit(1 if misses else 0)
