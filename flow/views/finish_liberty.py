import argparse
import re
import sys


def replace_once(text, pattern, replacement, what, flags=re.M):
    text, count = re.subn(pattern, replacement, text, flags=flags)
    if count != 1:
        sys.exit(f"finish_liberty: {what} found {count} times, not once")
    return text


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--raw", required=True)
parser.add_argument("--notes", required=True)
parser.add_argument("--corner", required=True)
parser.add_argument("--run", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.raw) as stream:
    text = stream.read()
insertion = None
driver = None
bank_ports = []
with open(args.notes) as stream:
    for line in stream:
        fields = line.split()
        if fields[:1] == ["insertion"]:
            insertion = float(fields[1])
        elif fields[:1] == ["driver"]:
            driver = fields[1]
        elif fields[:1] == ["bank"]:
            bank_ports.append(fields[1])
if insertion is None or driver is None:
    sys.exit(f"finish_liberty: {args.notes} gives no insertion delay or port driver")

voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
temperature = re.search(r"nom_temperature\s*:\s*([-0-9.]+)", text)
if not voltage or not temperature:
    sys.exit(f"finish_liberty: {args.raw} has no nominal conditions")
voltage, temperature = voltage.group(1), temperature.group(1)

# write_timing_model leaves the semicolon off the area attribute, which
# stricter readers refuse.
text = replace_once(text, r"^(\s*area : [0-9.]+)\s*$", r"\1;", "area")
text = replace_once(text, r'comment\s*:\s*"";',
                    f'comment : "{args.top} timing model, functional mode, {args.corner} corner";', "comment")

# The block's supplies come out as plain inputs. They are written as pg_pin
# groups, as in the kit's cell libraries.
text = replace_once(text, r"^(\s*voltage_unit\s*:.*)$",
                    rf"\1\n  voltage_map (VDD, {voltage});\n  voltage_map (VSS, 0);", "voltage_unit")
for supply, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
    text = replace_once(text, rf'^(\s*)pin\("{supply}"\) \{{[^}}]*\}}',
                        rf'\1pg_pin("{supply}") {{\n\1  voltage_name : {supply};\n\1  pg_type : {kind};\n\1}}',
                        f"pin {supply}")

for port in bank_ports:
    text = replace_once(text, rf'^(\s*)pin\("{re.escape(port)}"\) \{{$',
                        r"\g<0>\n\1  /* estimate: a path of this pin starts or ends at a bank, whose view is typical only */",
                        f"pin {port}")

if bank_ports:
    bank_note = f"{len(bank_ports)} pins have a path that starts or ends at a bank and are marked below."
else:
    bank_note = "No pin has a path that starts or ends at a bank."
header = f"""/* Timing model of {args.top} in functional mode at the {args.corner} corner, {voltage} V and {temperature} C.
   Written by write_timing_model (flow/views/write_views.tcl) and finish_liberty.py
   from the routed database of the {args.run}, with its OpenRCX parasitics.
   Every arc includes the block's clock tree, whose mean insertion delay here is
   {insertion:.1f} ps, and the clock tree paths are given on clk, so the clock must be
   propagated when the model is timed. No OCV derate or clock uncertainty is included.
   The input arcs were found with the edge that a {driver} gives into each
   pin, the port driver of the functional constraints, whose own delay is left to the
   chip.
   The SRAM banks (fakeregfile_128x64) have a typical view only, which is used
   at every corner, so every figure that rests on a bank is an estimate.
   {bank_note} */
"""
with open(args.out, "w") as stream:
    stream.write(header + text)
