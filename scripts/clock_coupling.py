"""Parallel run of mac_clk nets beside link_clk nets on one routing layer.

Run in OpenROAD's Python: openroad -python -no_splash scripts/clock_coupling.py DATABASE
"""
import argparse
import collections
import os
import re
import sys
import time

# A net's parallel run beside nets of the other clock, summed over those nets
# and the layers, is held to LIMIT_UM, so that opposite switching adds at most
# 10 ps (the ECO stage's hold margin) to a net driven as weakly as an SDFHx2
# in LVT at SS (3.3 ps/fF), at M7's coupling at minimum spacing (0.105 fF/um
# in the kit's extraction rules, the largest of M2 to M7). Those rules couple
# no track beyond the second, which two pitches edge to edge reach.
LIMIT_UM = 29.0
PITCHES = 2.0

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--limit", type=float, default=LIMIT_UM, help="parallel run of one net beside the other clock's nets, um")
parser.add_argument("--pitches", type=float, default=PITCHES, help="edge-to-edge spacing counted as beside, in track pitches")
parser.add_argument("--worst", type=int, default=20, help="net pairs and nets listed")
args = parser.parse_args()

started = time.time()


# OpenROAD's Python reports SystemExit as an error and exits with 1, so the
# status is given to os._exit.
def finish(status, message):
    print(message)
    print(f"clock_coupling: exit {status} after {time.time() - started:.0f} s")
    sys.stdout.flush()
    os._exit(status)


try:
    import odb
except ImportError:
    finish(2, "UNMEASURED mac_clk beside link_clk: no odb module, run in openroad -python")

if not os.access(args.database, os.R_OK):
    finish(2, f"UNMEASURED mac_clk beside link_clk: cannot read {args.database}")
database = odb.dbDatabase.create()
try:
    odb.read_db(database, args.database)
except Exception as error:
    finish(2, f"UNMEASURED mac_clk beside link_clk: cannot read {args.database} ({error})")
chip = database.getChip()
block = chip.getBlock() if chip else None
if block is None:
    finish(2, f"UNMEASURED mac_clk beside link_clk: no block in {args.database}")
dbu = block.getDbUnitsPerMicron()

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCKS = ("mac_clk", "link_clk", "apb_clk")
SCAN_PORTS = re.compile(r"^(scan_en|test_mode|scan_clk|scan_in\[?\d*\]?)$")

# netlist
nets = {}
drivers = collections.defaultdict(list)
loads = collections.defaultdict(list)
instances = []
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    nets[net.getId()] = net
for index, inst in enumerate(block.getInsts()):
    master = inst.getMaster()
    kind = "block" if master.isBlock() else ("register" if REGISTER.match(master.getName()) else "cell")
    pins = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getId() not in nets:
            continue
        pin = iterm.getMTerm().getName()
        direction = iterm.getIoType()
        pins.append((pin, direction, net.getId()))
        if direction == "OUTPUT":
            drivers[net.getId()].append(index)
        else:
            loads[net.getId()].append((index, pin))
    instances.append((inst, kind, pins))
ports = {}
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is not None and net.getId() in nets:
        ports[bterm.getName()] = (net.getId(), bterm.getIoType())


def outputs(index):
    return [net for pin, direction, net in instances[index][2] if direction == "OUTPUT"]


def inputs(index, skip=()):
    return [net for pin, direction, net in instances[index][2] if direction != "OUTPUT" and pin not in skip]


# clock trees, from each clock port through every cell but registers and macros
tree = collections.defaultdict(set)
clock_pins = {}
for clock in CLOCKS + ("scan_clk",):
    if clock not in ports:
        if clock in ("mac_clk", "link_clk"):
            finish(2, f"UNMEASURED mac_clk beside link_clk: no port {clock} in {args.database}")
        continue
    queue = [ports[clock][0]]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        tree[net].add(clock)
        for index, pin in loads[net]:
            if instances[index][1] == "cell":
                queue.extend(outputs(index))
            else:
                clock_pins[(index, pin)] = clock_pins.get((index, pin), set()) | {clock}

tree_nets = set(tree)

# each register takes the functional clock at its clock pin
domain = {}
clock_pin_name = {}
for (index, pin), clocks in clock_pins.items():
    functional = [clock for clock in CLOCKS if clock in clocks]
    if functional:
        domain[index] = functional[0]
        clock_pin_name[index] = pin

# scan nets: the buffer trees of the scan ports, and nets whose loads are all
# scan pins
# test_mode also selects the reset of each synchronizer, so the walk from the
# ports stops at any cell of more than one input.
scan = set()
queue = [ports[name][0] for name in ports if SCAN_PORTS.match(name)]
while queue:
    net = queue.pop()
    if net in scan or tree.get(net, set()) & set(CLOCKS):
        continue
    scan.add(net)
    for index, pin in loads[net]:
        if instances[index][1] == "cell" and len(inputs(index)) == 1:
            queue.extend(outputs(index))
port_loads = collections.defaultdict(list)
for name, (net, direction) in ports.items():
    if direction == "OUTPUT":
        port_loads[net].append(name)
changed = True
while changed:
    changed = False
    for net in nets:
        if net in scan or net in tree_nets or not (loads[net] or port_loads[net]):
            continue
        scan_only = all(name.startswith("scan_out") for name in port_loads[net])
        for index, pin in loads[net]:
            if not scan_only:
                break
            if instances[index][1] == "register":
                scan_only = pin in ("SI", "SE")
            elif instances[index][1] == "cell":
                scan_only = bool(outputs(index)) and all(output in scan for output in outputs(index))
            else:
                scan_only = False
        if scan_only:
            scan.add(net)
            changed = True

# data nets: launched by a clock's registers forward, captured by them backward
clocks_of = collections.defaultdict(set)
for clock in CLOCKS:
    registers = [index for index in domain if domain[index] == clock]
    queue = [net for index in registers for net in outputs(index)]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen or net in tree_nets:
            continue
        seen.add(net)
        clocks_of[net].add(clock)
        for load, pin in loads[net]:
            if instances[load][1] == "cell":
                queue.extend(outputs(load))
    queue = [net for index in registers for net in inputs(index, skip=(clock_pin_name[index], "SI", "SE"))]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen or net in tree_nets:
            continue
        seen.add(net)
        clocks_of[net].add(clock)
        for driver in drivers[net]:
            if instances[driver][1] == "cell":
                queue.extend(inputs(driver))

group = {}
mixed = 0
for net in nets:
    if net in tree_nets:
        clocks = tree[net] & set(CLOCKS)
    elif net in scan:
        continue
    else:
        clocks = clocks_of[net]
    if "mac_clk" in clocks and "link_clk" in clocks:
        mixed += 1
    elif "mac_clk" in clocks:
        group[net] = "mac_clk"
    elif "link_clk" in clocks:
        group[net] = "link_clk"
counts = collections.Counter(group.values())
print(f"REPORT classes: {counts['mac_clk']} mac_clk nets ({sum(1 for net in group if group[net] == 'mac_clk' and net in tree_nets)} of its tree), "
      f"{counts['link_clk']} link_clk nets ({sum(1 for net in group if group[net] == 'link_clk' and net in tree_nets)} of its tree), "
      f"{mixed} on both left out, {len(scan)} scan nets left out, {len(nets) - len(group) - mixed} others left out")
if not counts["mac_clk"] or not counts["link_clk"]:
    finish(2, "UNMEASURED mac_clk beside link_clk: a class is empty")

# routed wire, as rectangles by layer and by the axis they run along
reach = {}
for layer in block.getTech().getLayers():
    if layer.getType() == "ROUTING":
        reach[layer.getName()] = int(round(args.pitches * layer.getPitch()))


def rectangles(net):
    wire = net.getWire()
    found = []
    if wire is None:
        return found
    walker = odb.dbWirePathItr()
    walker.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while walker.getNextPath(path):
        while walker.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                continue
            x0, y0, x1, y1 = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
            if x1 - x0 > y1 - y0:
                found.append((shape.getTechLayer().getName(), "x", y0, y1, x0, x1))
            elif y1 - y0 > x1 - x0:
                found.append((shape.getTechLayer().getName(), "y", x0, x1, y0, y1))
    return found


ACROSS = 200
ALONG = 5000
index_of = collections.defaultdict(list)
mac_pieces = []
routed = {"mac_clk": 0, "link_clk": 0}
for net, clock in group.items():
    if clock != "mac_clk":
        continue
    pieces = rectangles(nets[net])
    routed["mac_clk"] += bool(pieces)
    for layer, axis, low, high, start, end in pieces:
        number = len(mac_pieces)
        mac_pieces.append((net, layer, axis, low, high, start, end))
        margin = reach.get(layer, 0)
        for across in range((low - margin) // ACROSS, (high + margin) // ACROSS + 1):
            for along in range(start // ALONG, end // ALONG + 1):
                index_of[(layer, axis, across, along)].append(number)

runs = collections.defaultdict(list)
for net, clock in group.items():
    if clock != "link_clk":
        continue
    pieces = rectangles(nets[net])
    routed["link_clk"] += bool(pieces)
    for layer, axis, low, high, start, end in pieces:
        candidates = set()
        for across in range(low // ACROSS, high // ACROSS + 1):
            for along in range(start // ALONG, end // ALONG + 1):
                candidates.update(index_of.get((layer, axis, across, along), ()))
        for number in candidates:
            other, _, _, other_low, other_high, other_start, other_end = mac_pieces[number]
            gap = max(other_low - high, low - other_high)
            overlap_start = max(start, other_start)
            overlap_end = min(end, other_end)
            if gap <= reach[layer] and overlap_end > overlap_start:
                side = "above" if other_low > low else "below"
                runs[(other, net, layer, axis, side)].append((overlap_start, overlap_end))
if not routed["mac_clk"] or not routed["link_clk"]:
    finish(2, f"UNMEASURED mac_clk beside link_clk: no routed wire ({routed['mac_clk']} mac_clk and {routed['link_clk']} link_clk nets routed)")
print(f"REPORT routed: {routed['mac_clk']} mac_clk and {routed['link_clk']} link_clk nets with wire, "
      f"beside meaning {args.pitches:g} track pitches edge to edge or less")


def union(intervals):
    total = 0
    reached = None
    for start, end in sorted(intervals):
        if reached is None or start > reached:
            total += end - start
            reached = end
        elif end > reached:
            total += end - reached
            reached = end
    return total


# pairs, layers and nets
pairs = collections.Counter()
layers = collections.Counter()
per_net = collections.Counter()
for (mac, link, layer, axis, side), intervals in runs.items():
    length = union(intervals) / dbu
    pairs[(mac, link)] += length
    layers[layer] += length
    per_net[mac] += length
    per_net[link] += length
total = sum(pairs.values())
print(f"REPORT total parallel run: {total:.1f} um over {len(pairs)} net pairs, "
      + ", ".join(f"{layer} {layers[layer]:.1f}" for layer in sorted(layers)))
for (mac, link), length in pairs.most_common(args.worst):
    print(f"REPORT pair {length:8.1f} um  {nets[mac].getName()}  {nets[link].getName()}")
for net, length in per_net.most_common(args.worst):
    print(f"REPORT net {length:8.1f} um  {group[net]}  {nets[net].getName()}")

over = [net for net, length in per_net.items() if length > args.limit]
worst = max(per_net.values(), default=0.0)
if over:
    finish(1, f"FAIL mac_clk beside link_clk: {len(over)} nets over {args.limit:g} um, worst {worst:.1f} um, total {total:.1f} um")
finish(0, f"PASS mac_clk beside link_clk: worst net {worst:.1f} um of {args.limit:g} um, total {total:.1f} um")
