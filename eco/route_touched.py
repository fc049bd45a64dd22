import bisect
import os
import re
import sys

import odb
import openroad

# On the released database the detailed router takes every routed net as its
# own and reported 600 to 700 violations across the die that no iteration
# removed. The touched nets are therefore routed in a scratch copy where every
# other wire near them stands as an obstruction and the rest are gone, and
# their new wires are copied into the ECO database, which keeps every other
# wire as released.
start = os.environ["ECO_PRE_ROUTE"]
result = os.environ["ECO_ROUTED"]
reports = os.environ["ECO_REPORTS"]
touched = set(open(os.environ["ECO_TOUCHED"]).read().split())
halo = int(float(os.environ.get("ECO_HOLD_HALO_UM", "2.0")) * 1000)

# SCRATCH COPY
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(start)
block = design.getBlock()
if block.getDefUnits() != 1000:
    sys.exit("eco: the halo assumes 1000 database units per um")

nets = {net.getName(): net for net in block.getNets()}
missing = sorted(touched - set(nets))
if missing:
    sys.exit(f"eco: touched nets not in the database: {missing[:5]}")

# The incremental global route leaves guides on every net, and the detailed
# router reroutes every net that has guides, so in the scratch copy only the
# touched nets keep theirs. The ECO database keeps them all, for the
# estimates that read global routing.
for name, net in nets.items():
    if name not in touched:
        net.clearGuides()

# Regions that the touched nets may route in: their guides, widened
regions = []
for name in touched:
    for guide in nets[name].getGuides():
        box = guide.getBox()
        regions.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
if not regions:
    sys.exit("eco: the touched nets have no guides")


# Regions indexed by 5 um tiles
TILE = 5000
tiles = {}


def add_regions(boxes):
    for region in boxes:
        x1, y1, x2, y2 = region
        for column in range(x1 // TILE, x2 // TILE + 1):
            for row in range(y1 // TILE, y2 // TILE + 1):
                tiles.setdefault((column, row), []).append(region)


def near(left, bottom, right, top):
    for column in range(left // TILE, right // TILE + 1):
        for row in range(bottom // TILE, top // TILE + 1):
            for x1, y1, x2, y2 in tiles.get((column, row), ()):
                if left < x2 and right > x1 and bottom < y2 and top > y1:
                    return True
    return False


add_regions(regions)

# ORIGINAL WIRES
# The ECO database, read a second time, keeps every released wire. It gives
# the guides of a held net that must make way, and receives the new wires.
target_db = odb.dbDatabase.create()
odb.read_db(target_db, start)
target = target_db.getChip().getBlock()
target_tech = target_db.getTech()


def wire_shapes(wire):
    """Each shape of a wire as (layer, box, via or None), a via as its own
    boxes, each with the via and its origin."""
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        path_shape = odb.dbWirePathShape()
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() or shape.getVia()
                for box in via.getBoxes():
                    shapes.append((box.getTechLayer(), (box.xMin() + x, box.yMin() + y, box.xMax() + x,
                                                        box.yMax() + y), (via, x, y)))
            else:
                shapes.append((shape.getTechLayer(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), None))
    return shapes


# HELD WIRES
# Every other wire shape that lies near a region is kept as a special wire of
# its own net, vias whole, so that the router spaces the new wires from it by
# every rule of the technology. Held as plain obstructions, one corner spacing
# on M2 went unseen. The shapes are read from the ECO database, so that a
# region added later finds them too.
held = {}
held_shapes = set()


# A held net is also cut from its cell pins in the scratch copy. With them,
# the router crashed while it wrote back the access points of a special
# net's pins. Block pins stay, since the router crashed on one without a net.
pins = {}


def hold_net(name, net):
    pins[name] = list(net.getITerms())
    for term in pins[name]:
        term.disconnect()
    net.setSpecial()
    held[name] = odb.dbSWire_create(net, "ROUTED")


def hold_near():
    for name, net in nets.items():
        if name in touched or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = target.findNet(name).getWire()
        if wire is None:
            continue
        for layer, box, via in wire_shapes(wire):
            key = (name, via[1:] if via else box)
            if layer is None or key in held_shapes or not near(*box):
                continue
            held_shapes.add(key)
            if name not in held:
                hold_net(name, net)
            if via is None:
                odb.dbSBox_create(held[name], block.getTech().findLayer(layer.getName()), *box, "NONE")
            elif isinstance(via[0], odb.dbTechVia):
                odb.dbSBox_create(held[name], block.getTech().findVia(via[0].getName()), via[1], via[2], "NONE")
            else:
                sys.exit(f"eco: {name} has a block via near the touched nets, which is not held")


for name, net in nets.items():
    if name not in touched and net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
hold_near()
print(f"eco: {len(held)} nets held near the touched ones as special wires", flush=True)

# GUIDES OF A FREED NET
# Each released shape widened to whole global-routing cells and two more on
# every side, so that the net can step around the new pins, vias on both of
# their metal layers
FREED_WIDEN = 2
grid = block.getGCellGrid()
grid_x = grid.getGridX() + [block.getDieArea().xMax()]
grid_y = grid.getGridY() + [block.getDieArea().yMax()]


def snap(low, high, lines, widen=0):
    first = max(bisect.bisect_right(lines, low) - 1 - widen, 0)
    last = min(bisect.bisect_left(lines, high) + widen, len(lines) - 1)
    return lines[first], lines[last]


def free(name):
    net = nets[name]
    odb.dbSWire_destroy(held.pop(name))
    net.clearSpecial()
    for term in pins[name]:
        term.connect(net)
    boxes = []
    for layer, box, via in wire_shapes(target.findNet(name).getWire()):
        x1, x2 = snap(box[0], box[2], grid_x, FREED_WIDEN)
        y1, y2 = snap(box[1], box[3], grid_y, FREED_WIDEN)
        boxes.append((x1 - halo, y1 - halo, x2 + halo, y2 + halo))
        layers = [via.getBottomLayer(), via.getTopLayer()] if via is not None else [layer]
        for guide_layer in layers:
            scratch_layer = block.getTech().findLayer(guide_layer.getName())
            odb.dbGuide_create(net, scratch_layer, scratch_layer, odb.Rect(x1, y1, x2, y2), False)
    touched.add(name)
    add_regions(boxes)


def violations(report):
    found = []
    for line in open(report):
        line = line.strip()
        if line.startswith("violation type"):
            found.append({"type": line.split(":", 1)[1].strip()})
        elif line.startswith("srcs:"):
            found[-1]["sources"] = line.split(":", 1)[1]
        elif line.startswith("bbox"):
            numbers = [float(value) for value in re.findall(r"-?\d+\.\d+", line)]
            found[-1]["box"] = [round(value * 1000) for value in numbers[:4]]
            found[-1]["layer"] = line.rsplit(" ", 1)[1]
    return found


# ROUTING
# A violation against a held wire frees that wire's net: it gets guides from
# its released route and is routed with the touched nets in the next round.
design.evalTclString(f"set_thread_count {int(os.environ['ECO_THREADS'])}")
freed = []
for attempt in range(1, 4):
    report = f"{reports}/eco_route_drc_{attempt}.rpt"
    design.evalTclString(f"detailed_route -output_drc {report} -droute_end_iter 24 -verbose 1")
    found = violations(report)
    print(f"eco: round {attempt}, {len(touched)} nets routed, {len(found)} violations", flush=True)
    if not found:
        break
    owners = set()
    for violation in found:
        for name in re.findall(r"net:(\S+)", violation.get("sources", "")):
            name = name.replace("\\", "")
            for held_name in held:
                if held_name.replace("\\", "") == name:
                    owners.add(held_name)
    if not owners or attempt == 3:
        sys.exit(f"eco: the detailed router left {len(found)} violations, see {report}")
    for name in sorted(owners):
        free(name)
        freed.append(name)
        print(f"eco: freed {name}, whose wire blocked a touched net", flush=True)
    hold_near()
    for name in touched:
        if nets[name].getWire() is not None:
            odb.dbWire_destroy(nets[name].getWire())

# COPY INTO THE ECO DATABASE
# Both copies were read from the same file, so layers, technology vias, pins
# and nets carry the same ids, and a wire's data can be appended as it is. A
# via made by the router for this block would not exist in the ECO database,
# so a wire that holds one stops the copy.
def copy_wire(source, destination):
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.VIA:
            sys.exit(f"eco: the route of {source.getNet().getName()} uses a block via, which is not copied")
    destination.append(source)


for name in sorted(touched):
    wire = nets[name].getWire()
    if wire is None:
        sys.exit(f"eco: {name} was not routed")
    destination_net = target.findNet(name)
    if destination_net.getWire() is not None:
        odb.dbWire_destroy(destination_net.getWire())
    copy_wire(wire, odb.dbWire_create(destination_net))
    print(f"eco: routed {name}, {wire.getLength() / 1000:.2f} um")

odb.write_db(target_db, result)
