import re

import pya

# Run by klayout with top, gds, lef and result given by -rd.
# The banks are abstracts in the kit and come out as empty cells.
ALLOWED_EMPTY = re.compile(r"fakeregfile_.*")

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    raise RuntimeError(f"{gds}: top cells {tops}, not {top} alone")
top_cell = layout.top_cell()

with open(lef) as stream:
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", stream.read(), re.M)
if not size:
    raise RuntimeError(f"{lef}: no SIZE")
width, height = float(size.group(1)), float(size.group(2))

box = top_cell.dbbox()
if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.width() - width) > 0.001 \
        or abs(box.height() - height) > 0.001:
    raise RuntimeError(f"{gds}: extent {box} differs from the LEF size {width} x {height}")

empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
unexpected = [name for name in empty if not ALLOWED_EMPTY.fullmatch(name)]
if unexpected:
    raise RuntimeError(f"{gds}: cells without layout {unexpected[:10]}")

with open(result, "w") as stream:
    stream.write(f"top {top_cell.name}\n")
    stream.write(f"extent {box.width():.3f} {box.height():.3f}\n")
    stream.write(f"cells {layout.cells()}\n")
    stream.write(f"empty {' '.join(empty) if empty else 'none'}\n")
