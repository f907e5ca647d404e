#!/usr/bin/env python3
# Distance from each PHY port's register, and from every buffer and inverter between them, to the port's pin
# Run with: openroad -python -exit scripts/check_phy_registers.py  (database through CHECK_ODB)
import os
import re
import sys

import odb

# Floorplan section Pins of the specification derives this limit from the wire delay at SS
LIMIT_UM = 20.0


def fail(message):
    print(f"FAIL: PHY port registers, {message}")
    sys.exit(1)


def register(inst):
    master = inst.getMaster()
    return not master.isBlock() and any(m.getSigType() == "CLOCK" for m in master.getMTerms())


def repeater(inst):
    master = inst.getMaster()
    if master.isBlock() or register(inst):
        return False
    signals = [m for m in master.getMTerms() if m.getSigType() == "SIGNAL"]
    return sorted(m.getIoType() for m in signals) == ["INPUT", "OUTPUT"]


def path_of(bterm):
    """Registers met from a port through buffers and inverters, and those buffers and inverters"""
    inward = bterm.getIoType() == "INPUT"
    found = []
    between = []
    seen = set()
    nets = [bterm.getNet()]
    while nets:
        net = nets.pop()
        if net is None:
            continue
        for iterm in net.getITerms():
            if not (iterm.isInputSignal() if inward else iterm.isOutputSignal()):
                continue
            inst = iterm.getInst()
            if inst.getName() in seen:
                continue
            seen.add(inst.getName())
            if register(inst):
                found.append(inst)
            elif repeater(inst):
                between.append(inst)
                for other in inst.getITerms():
                    if other.getMTerm().getSigType() != "SIGNAL":
                        continue
                    if other.isOutputSignal() if inward else other.isInputSignal():
                        nets.append(other.getNet())
    return found, between


path = os.environ.get("CHECK_ODB", "")
db = odb.dbDatabase.create()
if not path or not os.path.exists(path) or odb.read_db(db, path) is None:
    fail(f"cannot read the database '{path}' (CHECK_ODB)")
block = db.getChip().getBlock()
um = block.getDbUnitsPerMicron()

ports = [b for b in block.getBTerms() if re.match(r"^qdr\d_", b.getName()) and not b.getName().endswith("_clk")]
if not ports:
    fail(f"no qdrN_* ports in {path}")

distances = []
lost = []
for bterm in ports:
    pins = [p for p in bterm.getBPins() if p.getPlacementStatus() != "NONE"]
    registers, between = path_of(bterm)
    registers = [r for r in registers if r.isPlaced()]
    if not pins or not registers:
        lost.append(bterm.getName())
        continue
    box = pins[0].getBBox()
    pin_x, pin_y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    farthest = []
    for inst in registers + between:
        cell = inst.getBBox()
        distance = (abs((cell.xMin() + cell.xMax()) / 2 - pin_x) + abs((cell.yMin() + cell.yMax()) / 2 - pin_y)) / um
        farthest.append((distance, inst.getName()))
    distance, name = max(farthest)
    distances.append((distance, bterm.getName(), name))

distances.sort(reverse=True)
print(f"{'port':22} {'farthest cell on its path':52} {'um':>8}")
for distance, port, name in distances[:8]:
    print(f"{port:22} {name:52} {distance:8.1f}")
over = [d for d in distances if d[0] > LIMIT_UM]
print(f"{len(ports)} ports, {len(over)} with a register or repeater over {LIMIT_UM:g} um from the pin")

if lost:
    fail(f"{len(lost)} ports reach no placed register through buffers and inverters ({lost[:4]})")
worst, port, name = distances[0]
if over:
    fail(f"register or repeater farther than {LIMIT_UM:g} um from its pin ({len(over)} of {len(distances)} ports, worst {worst:.1f} um, {port})")
print(f"PASS: PHY port registers and their repeaters within {LIMIT_UM:g} um of their pins (worst {worst:.1f} um, {port})")
