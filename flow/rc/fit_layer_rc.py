#!/usr/bin/env python3

import argparse
import collections
import os
import statistics
import subprocess
import sys
import zlib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HELPER = Path(__file__).resolve().with_name("routed_nets.tcl")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_RULES = Path(FLOW_HOME) / "platforms/asap7/rcx_patterns.rules"
KIT_LAYER_RC = Path(FLOW_HOME) / "platforms/asap7/setRC.tcl"
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
FITTED_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
MIN_FIT_NETS = 20


def parse_error(path, number, line):
    return ValueError(f"{path} line {number}: can't parse '{line.strip()[:100]}'")


# LAYER RC FILE
def read_layer_rc(path):
    layers = {}
    vias = {}
    text = Path(path).read_text()
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words or words[0] != "set_layer_rc":
            continue
        options = dict(zip(words[1::2], words[2::2]))
        try:
            if "-layer" in options:
                layers[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
            elif "-via" in options:
                vias[options["-via"]] = float(options["-resistance"])
            else:
                raise KeyError("-layer")
        except (KeyError, ValueError):
            raise parse_error(path, number, line) from None
    missing = [layer for layer in SIGNAL_LAYERS if layer not in layers]
    if missing:
        raise ValueError(f"{path}: no set_layer_rc for {' '.join(missing)}")
    return layers, vias, text


def read_signal_wire_rc(path, text):
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if words[:2] == ["set_wire_rc", "-signal"]:
            options = dict(zip(words[2::2], words[3::2]))
            try:
                return float(options["-resistance"]), float(options["-capacitance"])
            except (KeyError, ValueError):
                raise parse_error(path, number, line) from None
    raise ValueError(f"{path}: no set_wire_rc -signal with -resistance and -capacitance")


def weighted_rc(layers, weights):
    return (sum(weights[layer] * layers[layer][0] for layer in weights),
            sum(weights[layer] * layers[layer][1] for layer in weights))


def write_layer_rc(path, template, layers, kept, signal_weights, clock_weights, m1_length, run):
    """The template with its per-layer and wire-estimate paragraphs rewritten."""
    paragraphs = template.strip("\n").split("\n\n")
    per_layer = [i for i, text in enumerate(paragraphs) if "set_layer_rc -layer M2 " in text]
    wire = [i for i, text in enumerate(paragraphs) if "set_wire_rc" in text]
    if len(per_layer) != 1 or len(wire) != 1:
        raise ValueError("the layer RC template needs one paragraph with the M1 to M7 values "
                         "and one with the set_wire_rc lines")
    m1_line = next((line for line in paragraphs[per_layer[0]].splitlines()
                    if line.split()[:3] == ["set_layer_rc", "-layer", "M1"]), None)
    if m1_line is None:
        raise ValueError("the layer RC template has no M1 line beside the M2 to M7 values")

    lines = [
        "# PER-LAYER RC",
        "# M1 is the kit's correlated figure, with its capacitance kept tiny but",
        "# positive because the kit's fit came out negative there. M2 to M7 are",
        f"# fitted to OpenRCX on {run} by",
        "# flow/rc/fit_layer_rc.py, which writes them and the wire estimates below.",
    ]
    if len(kept) == 1:
        lines.append(f"# {kept[0]} carried too few nets and keeps the kit's figure.")
    elif kept:
        lines.append(f"# {' and '.join(kept)} carried too few nets and keep the kit's figures.")
    lines.append(m1_line)
    for layer in FITTED_LAYERS:
        resistance, capacitance = layers[layer]
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance:.5E} -capacitance {capacitance:.5E}")
    paragraphs[per_layer[0]] = "\n".join(lines)

    def shares(weights):
        return ", ".join(f"{layer} {100 * share:.1f}%" for layer, share in weights.items())

    signal = weighted_rc(layers, signal_weights)
    lines = [
        "# Wire estimates",
        "# Averages of the M2 to M7 values, weighted by routed length on the same",
        f"# run. Signal {shares(signal_weights)}.",
    ]
    if len(clock_weights) > 1:
        lines.append(f"# Clock {shares(clock_weights)}.")
    if m1_length:
        lines.append("# M1 is left out because its capacitance is a placeholder.")
    else:
        lines += ["# M1 is left out because its capacitance is a placeholder, and the run",
                  "# has no routed M1 wire."]
    lines.append(f"set_wire_rc -signal -resistance {signal[0]:.5E} -capacitance {signal[1]:.5E}")
    if len(clock_weights) > 1:
        clock = weighted_rc(layers, clock_weights)
        lines.append(f"set_wire_rc -clock -resistance {clock[0]:.5E} -capacitance {clock[1]:.5E}")
    else:
        lines.append(f"set_wire_rc -clock -layer {next(iter(clock_weights))}")
    paragraphs[wire[0]] = "\n".join(lines)
    Path(path).write_text("\n\n".join(paragraphs) + "\n")


# OPENROAD SESSION
def liberty_files(corner):
    variable = {"slow": "SLOW_LIB_FILES", "fast": "FAST_LIB_FILES"}[corner]
    command = ["make", "--no-print-directory", "-f", f"{FLOW_HOME}/Makefile", f"FLOW_HOME={FLOW_HOME}",
               f"DESIGN_CONFIG={ROOT}/flow/config.mk", "WORK_HOME=/tmp/rc_print", "FLOW_VARIANT=print",
               f"print-{variable}"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    for line in result.stdout.splitlines():
        if line.startswith(variable + ":"):
            files = line.split(":", 1)[1].split()
            if files and all(Path(name).is_file() for name in files):
                return files
    raise RuntimeError(f"can't get {variable} from the flow configuration: {result.stderr.strip()[-300:]}")


class Session:
    """One openroad process that holds the routed database, fed commands on its input."""

    def __init__(self, odb, sdc, spef, layer_rc, rules, work, min_length, threads):
        self.work = Path(work)
        self.work.mkdir(parents=True, exist_ok=True)
        for path, what in ((odb, "database"), (sdc, "SDC"), (layer_rc, "layer RC file")):
            if not Path(path).is_file():
                raise RuntimeError(f"{what} {path} does not exist")
        if spef and not Path(spef).is_file():
            raise RuntimeError(f"SPEF {spef} does not exist")
        if not spef and not Path(rules).is_file():
            raise RuntimeError(f"extraction rules {rules} do not exist")
        for name in ("routed.txt", "extracted.txt", "layer_length.txt"):
            (self.work / name).unlink(missing_ok=True)
        environment = dict(os.environ, RC_ODB=str(odb), RC_SDC=str(sdc), RC_SPEF=str(spef or ""),
                           RC_RULES=str(rules), RC_LAYER_RC=str(layer_rc), RC_OUT=str(self.work),
                           RC_MIN_LENGTH=str(min_length), RC_LIBERTY=" ".join(liberty_files("slow")))
        self.log = open(self.work / "openroad.log", "w")
        self.process = subprocess.Popen(["openroad", "-no_splash", "-threads", str(threads)], env=environment,
                                        stdin=subprocess.PIPE, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                        text=True, bufsize=1)
        self.run(f"source {HELPER}")
        self.runs = 0

    def run(self, script):
        self.process.stdin.write(f"if {{[catch {{{script}}} message]}} {{puts \"rc-error: $message\"}}\n"
                                 "puts rc-done\n")
        self.process.stdin.flush()
        error = None
        for line in self.process.stdout:
            self.log.write(line)
            if line.startswith("rc-error:"):
                error = line.strip()
            if line.strip() == "rc-done":
                break
        else:
            raise RuntimeError(f"openroad stopped; see {self.log.name}")
        if error:
            raise RuntimeError(f"openroad {error}; see {self.log.name}")

    def estimate(self, layers, vias, mode="global_routing", signal_wire=None):
        """Wire delays and capacitances with the given values, as read back from OpenSTA."""
        self.runs += 1
        path = self.work / f"estimate_{self.runs}.txt"
        commands = [f"set_layer_rc -layer {layer} -resistance {r:.6E} -capacitance {c:.6E}"
                    for layer, (r, c) in layers.items()]
        commands += [f"set_layer_rc -via {via} -resistance {r:.6E}" for via, r in vias.items()]
        if signal_wire:
            commands.append(f"set_wire_rc -signal -resistance {signal_wire[0]:.6E} -capacitance {signal_wire[1]:.6E}")
        commands += [f"estimate_parasitics -{mode}", f"write_wire_delays {path}"]
        self.run("\n".join(commands))
        return read_delays(path)

    def close(self):
        if self.process.poll() is None:
            self.process.stdin.write("exit\n")
            self.process.stdin.close()
            self.process.wait(timeout=120)
        self.log.close()


# NETS
def read_routed(path):
    nets = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) < 5 or words[0] != "net" or len(words) % 2 == 0:
            raise parse_error(path, number, line)
        try:
            lengths = {layer: float(value) for layer, value in zip(words[3::2], words[4::2])}
        except ValueError:
            raise parse_error(path, number, line) from None
        nets[words[1]] = (words[2], lengths)
    if not nets:
        raise ValueError(f"{path} holds no net")
    return nets


def read_delays(path):
    nets = {}
    net = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        try:
            if len(words) != 3:
                raise ValueError
            if words[0] == "net":
                net = {"cap": float(words[2]), "loads": {}}
                nets[words[1]] = net
            elif words[0] == "load" and net is not None:
                net["loads"][words[1]] = float(words[2])
            else:
                raise ValueError
        except ValueError:
            raise parse_error(path, number, line) from None
    if not nets:
        raise ValueError(f"{path} holds no net")
    return nets


def read_lengths(path):
    """Routed um per layer of the clock nets and of the other signal nets."""
    lengths = {"clock": {}, "signal": {}}
    counts = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        try:
            if words[0] == "nets" and len(words) == 3 and words[1] in lengths:
                counts[words[1]] = int(words[2])
            elif words[0] == "length" and len(words) == 4 and words[1] in lengths:
                lengths[words[1]][words[2]] = float(words[3])
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise parse_error(path, number, line) from None
    for kind in lengths:
        if not counts.get(kind) or not any(lengths[kind].get(layer) for layer in FITTED_LAYERS):
            raise ValueError(f"{path}: no routed {kind} net on M2 to M7")
    return lengths, counts


def length_shares(lengths):
    """Share of routed length per layer, M2 to M7, for layers that carry any."""
    total = sum(lengths.get(layer, 0.0) for layer in FITTED_LAYERS)
    return {layer: lengths[layer] / total for layer in FITTED_LAYERS if lengths.get(layer, 0.0) > 0}


def build_rows(routed, extracted):
    """One row per judged net: its main layer and the load with the largest extracted delay."""
    rows = []
    skipped = collections.Counter()
    for name, (driver, lengths) in routed.items():
        total = sum(lengths.values())
        layer = max(lengths, key=lengths.get)
        loads = extracted.get(name, {}).get("loads")
        if not loads:
            skipped["no wire arc in the extracted timing graph"] += 1
            continue
        load = max(loads, key=loads.get)
        if loads[load] <= 0:
            skipped["no extracted wire delay"] += 1
            continue
        if layer not in FITTED_LAYERS:
            skipped[f"mostly on {layer}"] += 1
            continue
        half = "fit" if zlib.crc32(name.encode()) % 2 == 0 else "held"
        rows.append({"net": name, "layer": layer, "length": total, "load": load, "half": half,
                     "extracted": loads[load], "extracted_cap": extracted[name]["cap"]})
    return rows, skipped


def attach(rows, estimate, key="predicted"):
    for row in rows:
        net = estimate.get(row["net"], {"cap": 0.0, "loads": {}})
        row[key] = net["loads"].get(row["load"], 0.0)
        row[key + "_cap"] = net["cap"]
    return rows


# ERROR TABLE
def figures(errors):
    """Count, signed and absolute mean, p10 and p90 of relative errors, in percent."""
    errors = sorted(errors)
    nan = float("nan")
    entry = {"count": len(errors), "signed": nan, "absolute": nan, "p10": nan, "p90": nan}
    if errors:
        entry["signed"] = 100.0 * statistics.fmean(errors)
        entry["absolute"] = 100.0 * statistics.fmean(abs(error) for error in errors)
    if len(errors) > 1:
        deciles = statistics.quantiles(errors, n=10, method="inclusive")
        entry["p10"] = 100.0 * deciles[0]
        entry["p90"] = 100.0 * deciles[-1]
    return entry


def relative_error(row, key):
    return (row[key] - row["extracted"]) / row["extracted"]


def error_table(rows, key="predicted"):
    """Wire delay error per main layer, (predicted - extracted) / extracted."""
    return {layer: figures(relative_error(row, key) for row in rows if row["layer"] == layer)
            for layer in FITTED_LAYERS}


TABLE_HEADING = f"{'layer':6} {'nets':>5} {'signed_%':>9} {'abs_%':>7} {'p10_%':>7} {'p90_%':>7}"


def table_line(layer, entry):
    return (f"{layer:6} {entry['count']:5d} {entry['signed']:+9.2f} {entry['absolute']:7.2f} "
            f"{entry['p10']:+7.1f} {entry['p90']:+7.1f}")


# FIT
def linear_basis(session, rows, layers, vias, quantity, free):
    """Sensitivity of each row's delay or capacitance to each free layer's R or C.

    The wire capacitance is linear in the capacitances, and the wire delay
    (Elmore) is close to linear in the resistances when the capacitances are
    fixed, so one run at the start values and one with each free layer's value
    doubled give the response to any values of that quantity.
    """
    index = 0 if quantity == "r" else 1
    field = "predicted" if quantity == "r" else "predicted_cap"
    base = [row[field] for row in attach(rows, session.estimate(layers, vias))]
    slopes = {}
    for layer in free:
        trial = dict(layers)
        values = list(trial[layer])
        step = values[index]
        values[index] *= 2
        trial[layer] = tuple(values)
        probe = [row[field] for row in attach(rows, session.estimate(trial, vias))]
        slopes[layer] = [(after - before) / step for after, before in zip(probe, base)]
    return base, slopes


def solve(matrix, vector):
    """Gaussian elimination with partial pivoting."""
    size = len(vector)
    augmented = [list(row) + [value] for row, value in zip(matrix, vector)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(augmented[r][column]))
        if abs(augmented[pivot][column]) < 1e-15:
            raise ValueError("the layer fit is singular")
        augmented[column], augmented[pivot] = augmented[pivot], augmented[column]
        for r in range(column + 1, size):
            factor = augmented[r][column] / augmented[column][column]
            for c in range(column, size + 1):
                augmented[r][c] -= factor * augmented[column][c]
    result = [0.0] * size
    for r in reversed(range(size)):
        result[r] = (augmented[r][size] - sum(augmented[r][c] * result[c] for c in range(r + 1, size))) \
            / augmented[r][r]
    return result


def fit_quantity(session, rows, layers, vias, quantity, free, chosen):
    """Free layers' R or C that give a zero signed mean error on their own chosen nets."""
    index = 0 if quantity == "r" else 1
    field, target = ("predicted", "extracted") if quantity == "r" else ("predicted_cap", "extracted_cap")
    base, slopes = linear_basis(session, rows, layers, vias, quantity, free)
    own = {layer: [i for i in chosen if rows[i]["layer"] == layer] for layer in free}
    current = dict(layers)
    residual = float("inf")

    # The signed mean is linear in the values, so the model is solved exactly,
    # then OpenSTA is run at the solution and the remainder solved again.
    for _ in range(4):
        matrix = [[statistics.fmean(slopes[other][i] / rows[i][target] for i in own[layer]) for other in free]
                  for layer in free]
        vector = [1.0 - statistics.fmean(base[i] / rows[i][target] for i in own[layer]) for layer in free]
        for layer, step in zip(free, solve(matrix, vector)):
            values = list(current[layer])
            values[index] += step
            if values[index] <= 0:
                raise ValueError(f"the fit drives {layer} {quantity.upper()} to {values[index]:.3E}")
            current[layer] = tuple(values)
        base = [row[field] for row in attach(rows, session.estimate(current, vias))]
        residual = max(abs(statistics.fmean(base[i] / rows[i][target] for i in own[layer]) - 1.0)
                       for layer in free)
        if residual < 1e-3:
            break
    return current, residual


def fit_values(session, rows, layers, vias, subset):
    """Per-layer C from the net capacitance, then per-layer R from the wire delay."""
    carried = collections.Counter(row["layer"] for row in rows if row["half"] in subset)
    free = [layer for layer in FITTED_LAYERS if carried[layer] >= MIN_FIT_NETS]
    if not free:
        raise ValueError(f"no layer carries {MIN_FIT_NETS} nets to fit")
    chosen = [i for i, row in enumerate(rows) if row["half"] in subset]

    # R and C enter the wire delay almost only as their product, so the delay
    # alone can't separate them. C is held to the extracted net capacitance,
    # which also sets the driver's delay, and R then takes the delay.
    current, cap_residual = fit_quantity(session, rows, layers, vias, "c", free, chosen)
    current, delay_residual = fit_quantity(session, rows, current, vias, "r", free, chosen)
    return {layer: current[layer] for layer in FITTED_LAYERS}, free, max(cap_residual, delay_residual)


def print_table(title, rows, key):
    table = error_table(rows, key)
    table["all"] = figures(relative_error(row, key) for row in rows)
    print(title)
    print(TABLE_HEADING)
    for layer in FITTED_LAYERS + ["all"]:
        print(table_line(layer, table[layer]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="routed database with its global-route guides")
    parser.add_argument("--sdc", help="default: the .sdc beside the database")
    parser.add_argument("--spef", help="OpenRCX SPEF of the database; default: extract with --rules")
    parser.add_argument("--rules", default=str(KIT_RULES))
    parser.add_argument("--run", required=True, help="name of the routed run, for the comment in --out")
    parser.add_argument("--work", default=str(ROOT / "build/rc3/fit"))
    parser.add_argument("--layer-rc", default=str(ROOT / "flow/platform/layer_rc.tcl"),
                        help="template; every paragraph but the M1 to M7 values and set_wire_rc is kept")
    parser.add_argument("--start", default=str(KIT_LAYER_RC), help="start values of M2 to M7")
    parser.add_argument("--out", default=str(ROOT / "flow/platform/layer_rc.tcl"))
    parser.add_argument("--min-length", type=float, default=20.0, help="um; shorter nets are left out")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    sdc = args.sdc or str(Path(args.odb).with_suffix(".sdc"))

    session = None
    try:
        template_layers, vias, template = read_layer_rc(args.layer_rc)
        start_layers, _, start_text = read_layer_rc(args.start)
        kit_wire = read_signal_wire_rc(args.start, start_text)
        layers = dict(template_layers, **{layer: start_layers[layer] for layer in FITTED_LAYERS})
        session = Session(args.odb, sdc, args.spef, args.layer_rc, args.rules, args.work, args.min_length,
                          args.threads)
        work = Path(args.work)
        rows, skipped = build_rows(read_routed(work / "routed.txt"), read_delays(work / "extracted.txt"))
        lengths, net_counts = read_lengths(work / "layer_length.txt")
        if not rows:
            raise RuntimeError("no net to fit")
        signal_weights = length_shares(lengths["signal"])
        clock_weights = length_shares(lengths["clock"])

        attach(rows, session.estimate(layers, vias, "placement", kit_wire), "placement")
        attach(rows, session.estimate(layers, vias), "now")
        fitted, free, residual = fit_values(session, rows, layers, vias, {"fit", "held"})
        all_values = dict(layers, **fitted)
        signal_wire = weighted_rc(all_values, signal_weights)
        attach(rows, session.estimate(all_values, vias), "fitted")
        attach(rows, session.estimate(all_values, vias, "placement", signal_wire), "placement_fitted")

        half_fitted, _, half_residual = fit_values(session, rows, layers, vias, {"fit"})
        attach(rows, session.estimate(dict(layers, **half_fitted), vias), "held_out")
    except (OSError, RuntimeError, ValueError, KeyError, IndexError, ZeroDivisionError,
            subprocess.SubprocessError, statistics.StatisticsError) as error:
        print(f"fit_layer_rc: FAIL {error}")
        return 1
    finally:
        if session:
            session.close()

    # REPORT
    held = [row for row in rows if row["half"] == "held"]
    print(f"wire delay error against OpenRCX on {args.odb}, (predicted - extracted) / extracted")
    print_table("placement estimate, kit set_wire_rc -signal", rows, "placement")
    print_table("placement estimate, length-weighted fitted set_wire_rc -signal", rows, "placement_fitted")
    print_table("global-route estimate, kit values", rows, "now")
    print_table("global-route estimate, fitted on every net", rows, "fitted")
    print_table("global-route estimate, fitted on one half, judged on the other", held, "held_out")
    print(f"largest signed mean left by the fit: {100 * residual:.2f}% (every net), "
          f"{100 * half_residual:.2f}% (one half)")
    print(f"{'layer':6} {'R_kit':>11} {'R_fit':>11} {'R_half':>11} {'C_kit':>11} {'C_fit':>11} {'C_half':>11}")
    for layer in FITTED_LAYERS:
        note = "" if layer in free else " (kept, too few nets)"
        print(f"{layer:6} {layers[layer][0]:11.4E} {fitted[layer][0]:11.4E} {half_fitted[layer][0]:11.4E} "
              f"{layers[layer][1]:11.4E} {fitted[layer][1]:11.4E} {half_fitted[layer][1]:11.4E}{note}")
    for kind, weights in (("signal", signal_weights), ("clock", clock_weights)):
        resistance, capacitance = weighted_rc(all_values, weights)
        shares = " ".join(f"{layer} {100 * share:.1f}%" for layer, share in weights.items())
        print(f"{kind} nets {net_counts[kind]}, routed {sum(lengths[kind].values()):.0f} um "
              f"(M1 {lengths[kind].get('M1', 0.0):.0f} um): {shares}; "
              f"R {resistance:.4E} C {capacitance:.4E}")
    for reason, count in skipped.items():
        print(f"left out: {count} nets, {reason}")

    with open(Path(args.work) / "nets.tsv", "w") as handle:
        handle.write("net\tlayer\thalf\tlength_um\textracted_ps\tkit_ps\tfitted_ps\theld_out_ps\t"
                     "placement_ps\textracted_fF\tkit_fF\tfitted_fF\n")
        for row in rows:
            handle.write(f"{row['net']}\t{row['layer']}\t{row['half']}\t{row['length']:.2f}\t"
                         f"{row['extracted']:.4f}\t{row['now']:.4f}\t{row['fitted']:.4f}\t{row['held_out']:.4f}\t"
                         f"{row['placement']:.4f}\t{row['extracted_cap']:.4f}\t{row['now_cap']:.4f}\t"
                         f"{row['fitted_cap']:.4f}\n")
    kept = [layer for layer in FITTED_LAYERS if layer not in free]
    m1_length = lengths["signal"].get("M1", 0.0) + lengths["clock"].get("M1", 0.0)
    write_layer_rc(args.out, template, all_values, kept, signal_weights, clock_weights, m1_length, args.run)
    print(f"fit_layer_rc: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
