#!/usr/bin/env python3
# Holds a placed or floorplanned database and the flow's settings to the floorplan and scan targets.
# Run with: openroad -python -exit scripts/check_floorplan.py  (arguments through CHECK_* variables)
#   CHECK_LEVEL   lane or cms
#   CHECK_ODB     database to read
#   CHECK_CONFIG  the level's ORFS config.mk
#   CHECK_CHAINS  1 to trace scan chains (the database must be past stitching)
import os
import re
import sys

import odb

failures = []
passes = []


def check(ok, what):
    (passes if ok else failures).append(what)
    print(("pass: " if ok else "FAIL: ") + what)


def setting(config, name):
    for line in open(config):
        match = re.match(r"\s*export\s+" + name + r"\s*\??=\s*(.*?)\s*$", line)
        if match:
            return match.group(1)
    return None


level = os.environ["CHECK_LEVEL"]
path = os.environ["CHECK_ODB"]
config = os.environ["CHECK_CONFIG"]
trace_chains = os.environ.get("CHECK_CHAINS", "0") == "1"

db = odb.dbDatabase.create()
if odb.read_db(db, path) is None:
    print(f"FAIL: cannot read {path}")
    sys.exit(1)
block = db.getChip().getBlock()
um = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
width = die.dx() / um
height = die.dy() / um


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else 0


def pin_sides(bterm):
    sides = set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.yMax() >= die.yMax():
                sides.add("north")
            elif box.yMin() <= die.yMin():
                sides.add("south")
            elif box.xMin() <= die.xMin():
                sides.add("west")
            elif box.xMax() >= die.xMax():
                sides.add("east")
            else:
                sides.add("inside")
    return sides


def pin_layers(bterm):
    return {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}


signal_bterms = [b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]
physical = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)")


# Routing layers: settings, pins and supply wires
top_layer = {"lane": "M6", "cms": "M7"}[level]
check(setting(config, "MAX_ROUTING_LAYER") == top_layer, f"MAX_ROUTING_LAYER is {top_layer}")
high_pins = [b.getName() for b in block.getBTerms() if any(layer_number(l) > layer_number(top_layer) for l in pin_layers(b))]
check(not high_pins, f"no pin above {top_layer} ({len(high_pins)} found)")
high_supply = 0
for net in block.getNets():
    for swire in net.getSWires():
        for sbox in swire.getWires():
            layer = sbox.getTechLayer() if not sbox.isVia() else None
            if layer is not None and layer_number(layer.getName()) > layer_number(top_layer):
                high_supply += 1
check(high_supply == 0, f"no supply wire above {top_layer} ({high_supply} found)")

# Routed layers: the special vias and cut shapes that the count above passes over
layer_names = [layer.getName() for layer in db.getTech().getLayers()]
allowed = set(layer_names[layer_names.index("M1"):layer_names.index(top_layer) + 1])
special = 0
outside = []
for net in block.getNets():
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                layers = {box.getTechLayer().getName() for box in via.getBoxes()}
                layers |= {via.getBottomLayer().getName(), via.getTopLayer().getName()}
            elif layer_number(sbox.getTechLayer().getName()) == 0:
                layers = {sbox.getTechLayer().getName()}
            else:
                continue
            special += 1
            if not layers <= allowed:
                outside.append(f"{net.getName()} {'/'.join(sorted(layers - allowed))}")
check(special > 0 and not outside,
      f"routed layers: special vias and cut shapes within M1 to {top_layer} ({len(outside)} of {special} outside: {outside[:3]})")

# Lane: outline, utilization and pin sides
if level == "lane":
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or physical.match(master.getName()):
            continue
        cell_area += master.getWidth() * master.getHeight()
    utilization = cell_area / (core.dx() * core.dy())
    check(abs(utilization - 0.56) <= 0.03, f"lane utilization {100 * utilization:.1f}% within 56 +- 3%")

    parser = re.compile(r"^(key_valid|key_data|key_len|rpt_|pclk$|qclk$|port_rst_n$)")
    wrong = []
    for bterm in signal_bterms:
        want = "north" if parser.match(bterm.getName()) else "south"
        if pin_sides(bterm) != {want}:
            wrong.append(bterm.getName())
    check(not wrong, f"parser pins on the north edge, core-side pins on the south edge ({len(wrong)} wrong: {wrong[:4]})")

    # Core-side pins are centred
    xs = [box.xMin() for b in signal_bterms if not parser.match(b.getName()) for p in b.getBPins() for box in p.getBoxes()]
    centre = (min(xs) + max(xs)) / 2
    check(abs(centre - (die.xMin() + die.xMax()) / 2) <= 2 * um, "core-side pins centred on the inner edge")

# Top: outline, keep-out, lanes, macros and pin sides
if level == "cms":
    check(1.7 <= width / height <= 2.3, f"die {width:.1f} x {height:.1f} um is about twice as wide as tall")

    keep_out = (0.4 * width, 0.0, 0.6 * width, 0.25 * height)
    hard = [b for b in block.getBlockages() if not b.isSoft()]
    covered = any(
        b.getBBox().xMin() <= keep_out[0] * um + um and b.getBBox().xMax() >= keep_out[2] * um - um
        and b.getBBox().yMin() <= um and b.getBBox().yMax() >= keep_out[3] * um - um
        for b in hard)
    check(covered, "hard placement blockage over the PLL keep-out")
    routing_block = any(
        o.getBBox().xMin() <= keep_out[0] * um + um and o.getBBox().xMax() >= keep_out[2] * um - um
        for o in block.getObstructions())
    check(routing_block, "routing obstruction over the PLL keep-out")
    intruders = []
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        box = inst.getBBox()
        # The edges are rounded to the grid, so that a row end abutting the keep-out is not counted
        if box.xMax() > round(keep_out[0] * um) and box.xMin() < round(keep_out[2] * um) and box.yMin() < round(keep_out[3] * um):
            intruders.append(inst.getName())
    check(not intruders, f"no instance in the keep-out ({len(intruders)} found)")

    lanes = {}
    for inst in block.getInsts():
        match = re.search(r"u_lane(\d)$", inst.getName())
        if match and inst.getMaster().isBlock():
            lanes[int(match.group(1))] = inst
    check(sorted(lanes) == list(range(8)), f"eight lane instances ({sorted(lanes)})")
    # A lane may stand off the core edge by the rows of its port band
    band_rows = setting(config, "CMS_PORT_BAND_ROWS") or "0"
    reach = 5 * um + (int(band_rows) if band_rows.isdigit() else 0) * 0.27 * um
    for n, inst in lanes.items():
        box = inst.getBBox()
        north = n < 4
        edge_ok = box.yMax() >= die.yMax() - reach if north else box.yMin() <= die.yMin() + reach
        orient = inst.getOrient()
        orient_ok = orient in ("R0", "MY") if north else orient in ("MX", "R180")
        check(edge_ok and orient_ok, f"lane {n} on the {'north' if north else 'south'} edge, {orient}")
    for row in ([0, 1, 2, 3], [4, 5, 6, 7]):
        boxes = sorted((lanes[n].getBBox() for n in row if n in lanes), key=lambda b: b.xMin())
        gaps = [(b.xMin() - a.xMax()) / um for a, b in zip(boxes, boxes[1:])]
        if row[0] == 4 and len(gaps) == 3:
            gaps = [gaps[0], gaps[2]]
        check(all(0 <= g <= 12.0 for g in gaps), f"channels between lanes {row} at most 12 um ({[round(g, 1) for g in gaps]})")

    macros = sorted((i for i in block.getInsts() if i.getMaster().getName() == "fakeram7_2048x39"),
                    key=lambda i: i.getBBox().xMin())
    check(len(macros) % 2 == 0 and macros, f"SRAMs come in pairs ({len(macros)})")
    for left, right in zip(macros[0::2], macros[1::2]):
        channel = (right.getBBox().xMin() - left.getBBox().xMax()) / um
        facing = left.getOrient() == "MY" and right.getOrient() == "R0"
        check(facing and abs(channel - 24.0) <= 1.0,
              f"{left.getName()} and {right.getName()} face a {channel:.1f} um channel ({left.getOrient()}, {right.getOrient()})")
        for inst in (left, right):
            box = inst.getBBox()
            above = box.yMin() >= keep_out[3] * um
            check(above, f"{inst.getName()} above the keep-out")

    sides = {
        "west": re.compile(r"^qdr0_"),
        "east": re.compile(r"^qdr1_"),
        "south": re.compile(r"^(s_axi_|axi_|sync$|core_clk$|core_rst_n$|scan_clk$|test_mode$|scan_en$|lane[4-7]_)"),
        "north": re.compile(r"^lane[0-3]_"),
    }
    for side, pattern in sides.items():
        wrong = [b.getName() for b in signal_bterms if pattern.match(b.getName()) and pin_sides(b) != {side}]
        check(not wrong, f"{pattern.pattern} pins on the {side} edge ({len(wrong)} wrong: {wrong[:4]})")

    clock = block.findBTerm("core_clk")
    if clock is not None:
        x = [box.xMin() / um for p in clock.getBPins() for box in p.getBoxes()]
        check(bool(x) and min(abs(x[0] - keep_out[0]), abs(x[0] - keep_out[2])) <= 0.1 * width,
              "core_clk enters beside the keep-out")

# Scan: dividers stay plain flops, every other flop is a scan flop, chains are whole and balanced
plain = [i.getName() for i in block.getInsts() if re.match(r"^DFF[HL]Q", i.getMaster().getName())]
check(all("divider" in name for name in plain), f"only the dividers are non-scan flops ({len(plain)} plain: {plain[:4]})")
expected_chains = {"lane": 2, "cms": 4}[level]
scan_ins = [b for b in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", b.getName())]
if level == "cms":
    scan_ins = [b for b in scan_ins if int(b.getName()[8:-1]) >= 16]
check(len(scan_ins) == expected_chains, f"{expected_chains} chain inputs of this level ({len(scan_ins)})")

if trace_chains:
    def from_port(net):
        # The port that drives a net through buffers, or None
        while net is not None:
            if net.getBTerms():
                return net.getBTerms()[0].getName()
            drivers = [t for t in net.getITerms() if t.isOutputSignal()]
            if not drivers or not re.match(r"^BUF", drivers[0].getInst().getMaster().getName()):
                return None
            net = drivers[0].getInst().findITerm("A").getNet()
        return None

    def output_gate(iterm):
        # The AND at a scan output that test_mode opens, entered on its other input
        inst = iterm.getInst()
        if not re.match(r"^AND2", inst.getMaster().getName()) or iterm.getMTerm().getName() != "A":
            return False
        return from_port(inst.findITerm("B").getNet()) == "test_mode"

    def through_buffers(net):
        # Follows a net through buffers, inverters and the scan output gate to the flop pins or the port it reaches
        sinks = []
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            name = iterm.getInst().getMaster().getName()
            if re.match(r"^(BUF|INV|HB)", name) or (re.match(r"^DLL", name) and iterm.getMTerm().getName() == "D") \
                    or output_gate(iterm):
                if name.startswith("DLL"):
                    lockups.append(iterm.getInst())
                out = [t for t in iterm.getInst().getITerms() if t.isOutputSignal()][0].getNet()
                sinks += through_buffers(out) if out else []
            else:
                sinks.append(iterm)
        sinks += [b for b in net.getBTerms() if b.getName().startswith("scan_out")]
        return sinks

    def tree_root(inst):
        # The clock net at the root of a flop's tree, through buffers, inverters and clock gates
        net = inst.findITerm("CLK").getNet()
        while net is not None and not net.getBTerms():
            drivers = [t for t in net.getITerms() if t.isOutputSignal()]
            if not drivers:
                break
            master = drivers[0].getInst().getMaster().getName()
            if not re.match(r"^(BUF|INV|HB|ICG)", master):
                break
            source = drivers[0].getInst().findITerm("CLK" if master.startswith("ICG") else "A")
            if source is None or source.getNet() is None:
                break
            net = source.getNet()
        return net.getName() if net is not None else ""

    lengths = []
    chained = set()
    unlocked = []
    misplaced = []
    for bterm in scan_ins:
        net = bterm.getNet()
        length = 0
        end = None
        previous = None
        while net is not None and length <= 100000:
            lockups = []
            sinks = [s for s in through_buffers(net) if isinstance(s, odb.dbBTerm) or s.getMTerm().getName() == "SI"]
            if len(sinks) != 1:
                break
            sink = sinks[0]
            if isinstance(sink, odb.dbBTerm):
                end = sink.getName()
                break
            inst = sink.getInst()
            if previous is not None:
                crossing = tree_root(previous) != tree_root(inst)
                if crossing and len(lockups) != 1:
                    unlocked.append(f"{previous.getName()} to {inst.getName()}")
                for lockup in lockups:
                    if lockup.findITerm("CLK").getNet() != previous.findITerm("CLK").getNet() or not crossing:
                        misplaced.append(lockup.getName())
            chained.add(inst.getName())
            length += 1
            previous = inst
            net = inst.findITerm("QN").getNet()
        check(end is not None and end.startswith("scan_out"), f"chain from {bterm.getName()} reaches {end} through {length} flops")
        lengths.append(length)
    check(not unlocked, f"a lockup latch at every step between clock trees ({len(unlocked)} without: {unlocked[:2]})")
    check(not misplaced, f"each lockup latch on the launching flop's clock at a step between trees ({len(misplaced)} not: {misplaced[:2]})")
    scan_flops = {i.getName() for i in block.getInsts() if re.match(r"^SDF[HL]", i.getMaster().getName())}
    check(scan_flops == chained, f"every scan flop is on a chain ({len(scan_flops - chained)} left off)")
    check(bool(lengths) and max(lengths) - min(lengths) <= 1, f"chains balanced ({lengths})")

print(f"{len(passes)} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)
