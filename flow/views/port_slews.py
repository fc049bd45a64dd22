import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def group_body(text, start):
    """The text between the brace that opens at or after start and its match."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    sys.exit("port_slews: unbalanced braces")


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def table(body, name):
    match = re.search(rf"\b{name}\s*\([^)]*\)\s*\{{", body)
    if not match:
        sys.exit(f"port_slews: no {name} table")
    group = group_body(body, match.start())
    slews = numbers(re.search(r'index_1\s*\("([^"]*)"\)', group).group(1))
    loads = numbers(re.search(r'index_2\s*\("([^"]*)"\)', group).group(1))
    values = numbers(re.search(r"values\s*\((.*?)\)\s*;", group, re.S).group(1).replace("\\", " "))
    if len(values) != len(slews) * len(loads):
        sys.exit(f"port_slews: {name} table is {len(values)} values for {len(slews)} x {len(loads)}")
    return slews, loads, [values[row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))]


# Linear between the two nearest points, and beyond the ends from the last
# two, as OpenSTA evaluates a table
def bracket(axis, value):
    for index in range(len(axis) - 2):
        if value < axis[index + 1]:
            break
    else:
        index = len(axis) - 2
    low, high = axis[index], axis[index + 1]
    return index, (value - low) / (high - low)


def lookup(slews, loads, values, slew, load):
    row, row_fraction = bracket(slews, slew)
    column, column_fraction = bracket(loads, load)

    def along_load(index):
        return values[index][column] + column_fraction * (values[index][column + 1] - values[index][column])

    return along_load(row) + row_fraction * (along_load(row + 1) - along_load(row))


parser = argparse.ArgumentParser()
parser.add_argument("--cell", required=True)
parser.add_argument("--pin", required=True)
parser.add_argument("--model", required=True, help="a model whose input pin capacitances give the port loads")
parser.add_argument("--out", required=True)
parser.add_argument("--skip", action="append", default=[], help="a port left at an ideal edge")
parser.add_argument("libraries", nargs="+")
args = parser.parse_args()

for library in args.libraries:
    text = read_text(library)
    cell = re.search(rf"\bcell\s*\(\s*\"?{re.escape(args.cell)}\"?\s*\)", text)
    if cell:
        break
else:
    sys.exit(f"port_slews: {args.cell} is in none of the libraries")
cell_body = group_body(text, cell.start())
pin = re.search(rf"\bpin\s*\(\s*\"?{re.escape(args.pin)}\"?\s*\)", cell_body)
if not pin:
    sys.exit(f"port_slews: {args.cell} has no pin {args.pin}")
pin_body = group_body(cell_body, pin.start())
rise = table(pin_body, "rise_transition")
fall = table(pin_body, "fall_transition")

with open(args.model) as stream:
    model = stream.read()
ports = re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*input;\s*capacitance\s*:\s*([0-9.]+);', model)
if not ports:
    sys.exit(f"port_slews: no input pins in {args.model}")

# The driver's own input edge is ideal, as set_driving_cell takes it by default.
with open(args.out, "w") as stream:
    for name, capacitance in ports:
        if name in args.skip:
            continue
        load = float(capacitance)
        stream.write(f"set_input_transition -rise {lookup(*rise, 0.0, load):.3f} [get_ports {{{name}}}]\n")
        stream.write(f"set_input_transition -fall {lookup(*fall, 0.0, load):.3f} [get_ports {{{name}}}]\n")
