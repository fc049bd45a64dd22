#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.dirname(HERE))
from netlist import Netlist, NetlistError  # noqa: E402
from product import ProductError, read_design  # noqa: E402

MACRO_MODEL = "tb/models/fakeregfile_128x64.sv"
CELL_MODELS = os.path.join(HERE, "..", "startup_sim", "cell_models.py")
WINDOW = 200  # shift edges checked with every chain full of pattern

SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)\w+_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w+_ASAP7_75t_")
INVERTER = re.compile(r"^INV\w+_ASAP7_75t_")


def fail(message):
    print(f"scan_flush: FAIL {message}")
    sys.exit(1)


def run(command, timeout, what, env=None):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, env=env)
    except subprocess.TimeoutExpired:
        fail(f"{what} stopped after {timeout} s")
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
        fail(f"{what} returned {result.returncode}: {' | '.join(tail)}")
    return result.stdout + result.stderr


# CHAIN TRACE
# From a net, follow buffers and inverters to every SI pin and output port
# that it reaches, with the number of inverters on the way.
def chain_targets(netlist, net, output_groups):
    targets = []
    pending = [(netlist.find(net), 0)]
    seen = set()
    while pending:
        group, inversions = pending.pop()
        if group in seen:
            continue
        seen.add(group)
        targets += [("port", port, inversions) for port in output_groups.get(group, [])]
        for instance, pin in netlist.loads.get(group, []):
            if pin == "SI" and SCAN_FLOP.match(instance.cell):
                targets.append(("flop", instance, inversions))
            elif pin == "A" and (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)):
                output = instance.pins.get("Y")
                if output is not None:
                    step = 1 if INVERTER.match(instance.cell) else 0
                    pending.append((netlist.find(output), inversions + step))
    return targets


def trace_chains(netlist, chain_count):
    output_groups = {}
    for bit, kind in netlist.port_bits.items():
        if kind == "output" and bit.startswith("scan_out["):
            output_groups.setdefault(netlist.find(bit), []).append(bit)

    chains = []
    owner = {}
    for chain in range(chain_count):
        scan_in = f"scan_in[{chain}]"
        if scan_in not in netlist.port_bits:
            fail(f"no port {scan_in}")
        net = scan_in
        flops = []
        inverters = 0
        while True:
            targets = chain_targets(netlist, net, output_groups)
            if len(targets) != 1:
                where = flops[-1].name if flops else scan_in
                names = [target[1] if target[0] == "port" else target[1].name for target in targets]
                fail(f"chain {chain} splits or ends after {where}: reaches {names or 'nothing'}")
            kind, target, inversions = targets[0]
            inverters += inversions
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    fail(f"chain {chain} ends at {target}")
                break
            if target.name in owner:
                fail(f"chain {chain} runs into {target.name} of chain {owner[target.name]}")
            owner[target.name] = chain
            flops.append(target)
            net = target.pins.get("QN")
            if net is None:
                fail(f"scan flop {target.name} has no QN net")
        chains.append({"flops": flops, "inverters": inverters,
                       "parity": (len(flops) + inverters) % 2})
    return chains, owner


# CLOCK GATES
# The flops behind each gate, through clock buffers.
def gate_loads(netlist, gate):
    flops = []
    pending = [netlist.find(gate.pins["GCLK"])] if gate.pins.get("GCLK") else []
    seen = set()
    while pending:
        group = pending.pop()
        if group in seen:
            continue
        seen.add(group)
        for instance, pin in netlist.loads.get(group, []):
            if pin == "CLK" and SCAN_FLOP.match(instance.cell):
                flops.append(instance.name)
            elif pin == "A" and BUFFER.match(instance.cell) and instance.pins.get("Y"):
                pending.append(netlist.find(instance.pins["Y"]))
    return flops


# Register names without bit index and mapping suffix, for the report
def register_names(flops):
    registers = sorted({re.sub(r"(\[\d+\])?(\$_\w+)?$", "", flop) for flop in flops})
    shown = ", ".join(registers[:2])
    return shown + (f" and {len(registers) - 2} more" if len(registers) > 2 else "")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def patterns(chain, length):
    marker = "111" + format(chain, "03b") + "000"
    body = "0011" * (length // 4 + 1)
    return (marker + body)[:length]


def write_bench(path, netlist, gates, chain_count, shift_cycles, window, pattern_file):
    lines = ["`timescale 1ns / 1ps", "", "module scan_flush_tb;", ""]
    lines.append("  // PORTS")
    for name, (kind, width) in sorted(netlist.ports.items()):
        size = "" if width is None else f"[{width[0]}:{width[1]}] "
        value = {"rst_n": "1'b0", "rst_csr_n": "1'b0", "rec_tready": "1'b1", "csr_bready": "1'b1",
                 "csr_rready": "1'b1"}.get(name, "'0")
        lines.append(f"  logic {size}{name}" + (f" = {value};" if kind == "input" else ";"))
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for name in sorted(netlist.ports))
    lines += [f"  {escaped(netlist.name)} dut (", connections, "  );", ""]
    lines += [
        "  // SHIFT CLOCK",
        "  always #5 clk = ~clk;",
        "",
        f"  logic [{chain_count - 1}:0] pattern [{shift_cycles}];",
        f"  int low [{len(gates)}];",
        f"  int high [{len(gates)}];",
        f"  int unknown [{len(gates)}];",
        "",
        "  initial begin",
        f"    $readmemb(\"{pattern_file}\", pattern);",
        f"    for (int gate = 0; gate < {len(gates)}; gate++) begin",
        "      low[gate] = 0;",
        "      high[gate] = 0;",
        "      unknown[gate] = 0;",
        "    end",
        "",
        "    // RESET",
        "    // Both resets load the control state, so the gates' functional",
        "    // enables are known when the shift starts.",
        "    repeat (16) @(negedge clk);",
        "    rst_n = 1'b1;",
        "    rst_csr_n = 1'b1;",
        "    repeat (8) @(negedge clk);",
        "",
        "    // SHIFT",
        "    scan_en = 1'b1;",
        f"    for (int edge_count = 0; edge_count <= {shift_cycles}; edge_count++) begin",
        f"      if (edge_count < {shift_cycles})",
        "        scan_in = pattern[edge_count];",
        "      #4;",
        "      $display(\"OUT %0d %b\", edge_count, scan_out);",
        f"      if (edge_count >= {window[0]} && edge_count < {window[1]}) begin",
    ]
    for index, gate in enumerate(gates):
        reference = f"dut.{escaped(gate.raw_name.lstrip(chr(92)))}.ENA"
        lines += [
            f"        if ({reference} === 1'b0) low[{index}]++;",
            f"        else if ({reference} === 1'b1) high[{index}]++;",
            f"        else unknown[{index}]++;",
        ]
    lines += [
        "      end",
        "      @(negedge clk);",
        "    end",
        "",
        f"    for (int gate = 0; gate < {len(gates)}; gate++)",
        "      $display(\"GATE %0d %0d %0d %0d\", gate, low[gate], high[gate], unknown[gate]);",
        "    $display(\"DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def port_width(netlist, name):
    kind, width = netlist.ports.get(name, (None, None))
    if kind is None:
        return None
    return 1 if width is None else abs(width[0] - width[1]) + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="top module of the product")
    parser.add_argument("--design", required=True, help="design JSON of the product, for its lane count")
    parser.add_argument("--odb", help="placed or later database of the product")
    parser.add_argument("--netlist", help="use this netlist instead of writing one from the database")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    try:
        design = read_design(args.design)
    except ProductError as error:
        fail(str(error))
    if design["top"] != args.top:
        fail(f"design {args.design} has top {design['top']}, not {args.top}")

    # NETLIST
    if args.netlist:
        netlist_path = args.netlist
    else:
        if not args.odb:
            fail("no --odb or --netlist given")
        if not os.path.isfile(args.odb):
            fail(f"missing {args.odb}")
        netlist_path = os.path.join(args.work, "placed.v")
        if os.path.exists(netlist_path):
            os.remove(netlist_path)
        environment = dict(os.environ, SCAN_FLUSH_ODB=args.odb, SCAN_FLUSH_NETLIST=netlist_path)
        run(["openroad", "-exit", "-no_splash", "-threads", "1", os.path.join(HERE, "write_netlist.tcl")],
            600, "openroad write_verilog", environment)
    if not os.path.isfile(netlist_path):
        fail(f"missing netlist {netlist_path}")
    for path in [MACRO_MODEL]:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    try:
        netlist = Netlist(netlist_path)
    except (NetlistError, IndexError, ValueError) as error:
        fail(f"{netlist_path} not read: {error}")

    # PRODUCT
    # The netlist must hold the product's top, and its ports give the lane
    # and chain counts that size the bench.
    source = args.odb or netlist_path
    if netlist.name != args.top:
        fail(f"{source} holds top {netlist.name}, not {args.top}: it is not a database of the run under test")
    lanes = port_width(netlist, "prod_valid")
    if lanes is None:
        fail(f"{netlist_path} has no prod_valid port")
    if design["lanes"] is not None and lanes != design["lanes"]:
        fail(f"{source} has {lanes} lanes (prod_valid), the design {design['lanes']}")
    chain_count = port_width(netlist, "scan_in")
    if chain_count is None or chain_count != port_width(netlist, "scan_out"):
        fail(f"{netlist_path} has no scan_in and scan_out of one width")

    # TRACE
    chains, owner = trace_chains(netlist, chain_count)
    scan_flops = [instance for instance in netlist.instances.values() if SCAN_FLOP.match(instance.cell)]
    plain_flops = [instance.name for instance in netlist.instances.values() if PLAIN_FLOP.match(instance.cell)]
    unchained = [instance.name for instance in scan_flops if instance.name not in owner]
    gates = [instance for instance in netlist.instances.values() if CLOCK_GATE.match(instance.cell)]
    gated = {gate.name: gate_loads(netlist, gate) for gate in gates}
    longest = max(len(chain["flops"]) for chain in chains)
    print(f"scan_flush: traced {len(owner)} of {len(scan_flops)} scan flops in {chain_count} chains from "
          f"{netlist_path} ({args.top}, {lanes} lanes)")

    # PATTERNS
    shift_cycles = 2 * longest + WINDOW
    window = (longest, longest + WINDOW)
    pattern_file = os.path.abspath(os.path.join(args.work, "patterns.mem"))
    sequences = [patterns(chain, shift_cycles) for chain in range(chain_count)]
    with open(pattern_file, "w") as handle:
        for cycle in range(shift_cycles):
            handle.write("".join(sequences[chain][cycle] for chain in reversed(range(chain_count))) + "\n")

    # SIMULATION
    bench = os.path.join(args.work, "scan_flush_tb.sv")
    write_bench(bench, netlist, gates, chain_count, shift_cycles, window, pattern_file)
    model_dir = os.path.join(args.work, "..", "cells")
    run([sys.executable, CELL_MODELS, "--out", model_dir], 120, "cell models")
    with open(os.path.join(model_dir, "files.f")) as handle:
        cells = handle.read().split()
    image = os.path.join(args.work, "scan_flush.vvp")
    run(["iverilog", "-g2012", "-s", "scan_flush_tb", "-o", image, bench, netlist_path, MACRO_MODEL] + cells,
        600, "iverilog")
    log = run(["vvp", "-n", image], args.timeout, "vvp")
    with open(os.path.join(args.work, "scan_flush.log"), "w") as handle:
        handle.write(log)
    if "DONE" not in log:
        fail("simulation ended without its summary")

    observed = {}
    for match in re.finditer(r"^OUT (\d+) ([01xz]{%d})$" % chain_count, log, re.M):
        observed[int(match.group(1))] = match.group(2)[::-1]
    if len(observed) != shift_cycles + 1:
        fail(f"{len(observed)} of {shift_cycles + 1} output samples read")

    # CHAIN RESULTS
    misses = []
    for chain, record in enumerate(chains):
        length = len(record["flops"])
        sequence = [observed[cycle][chain] for cycle in range(shift_cycles + 1)]

        def matches(delay, parity):
            return all(sequence[cycle] == str(int(sequences[chain][cycle - delay]) ^ parity)
                       for cycle in range(delay, shift_cycles + 1))

        arrival = next((delay for delay in range(shift_cycles - WINDOW // 2) if matches(delay, record["parity"])),
                       None)
        polarity = "inverted" if record["parity"] else "true"
        if arrival == length:
            state = "pass"
        else:
            state = "FAIL"
            first = next((cycle for cycle in range(length, shift_cycles + 1)
                          if sequence[cycle] != str(int(sequences[chain][cycle - length]) ^ record["parity"])), None)
            misses.append(f"chain {chain} of {length} flops: first wrong sample at shift cycle {first}")
        seen = "never seen" if arrival is None else f"seen after {arrival} shift cycles"
        print(f"  chain {chain}: {length} flops, link inverters {record['inverters']}, pattern expected {polarity}, "
              f"{seen}: {state}")

    # GATES WITH THE FUNCTIONAL ENABLE LOW
    counts = {int(match.group(1)): tuple(int(value) for value in match.groups()[1:])
              for match in re.finditer(r"^GATE (\d+) (\d+) (\d+) (\d+)$", log, re.M)}
    if len(counts) != len(gates):
        fail(f"{len(counts)} of {len(gates)} gate counts read")
    shown = []
    for index, gate in enumerate(gates):
        low, high, unknown = counts[index]
        flops = gated[gate.name]
        if low and flops:
            flop_chains = sorted({owner[flop] for flop in flops if flop in owner})
            shown.append((low, gate.name, len(flops), flop_chains, high, unknown))
    shown.sort(reverse=True)
    always_low = sum(1 for entry in shown if entry[0] == WINDOW)
    print(f"  {len(gates)} clock gates, {len(shown)} with the functional enable low at some checked shift edge, "
          f"{always_low} low at all {WINDOW}")
    for low, name, flop_count, flop_chains, high, unknown in shown[:5]:
        print(f"  gate {name} ({register_names(gated[name])}): enable low at {low} of {WINDOW} checked edges, "
              f"{flop_count} flops on chains {','.join(str(chain) for chain in flop_chains)}")

    # VERDICT
    if plain_flops:
        misses.append(f"{len(plain_flops)} flops without scan, first {plain_flops[0]}")
    if unchained:
        misses.append(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")
    passed_chains = {chain for chain in range(chain_count)
                     if not any(miss.startswith(f"chain {chain} ") for miss in misses)}
    if not any(set(entry[3]) & passed_chains for entry in shown):
        misses.append("no flushed chain passes a clock gate whose functional enable is low")
    lengths = "/".join(str(len(chain["flops"])) for chain in chains)
    if misses:
        for miss in misses:
            print(f"  {miss}")
        print(f"scan_flush: FAIL {len(misses)} misses, chain lengths {lengths}")
        sys.exit(1)
    print(f"scan_flush: PASS {chain_count} chains, {len(owner)} flops (lengths {lengths}), "
          f"{len(shown)} clock gates passed with the functional enable low, {shown[0][1]} "
          f"({register_names(gated[shown[0][1]])}) among them")


if __name__ == "__main__":
    main()
