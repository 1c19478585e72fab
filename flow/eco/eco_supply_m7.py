# ============================================================================
# eco_supply_m7.py - M7 supply straps in the tracks that routing left free
# ============================================================================
# Run as: openroad -python -no_splash eco_supply_m7.py
#
# The grid (flow/pdn.tcl) joins the M6 straps to the M8 and M9 mesh through
# M7 straps of 0.544 um, one pair every 10.8 um, so that signals keep most
# of M7. Routing uses little of it, and the static drop of the routed block
# depends on the M7 straps: on sign-off's drop analysis, halving their
# resistance took about a twentieth off the worst drop. This step adds
# straps of the same width and via arrays 3.6 um and 7.2 um beside each M7
# strap of each net, one pair every 3.6 um, wherever no M7 shape of a signal
# lies within the clearance. Where a signal wire crosses a new strap's
# column, the strap stops short of it, and a piece is kept only if it joins
# both an M6 strap and an M8 strap of its net. No cell and no signal wire
# changes; M3 to M5 are not touched.
#
# Environment: ECO_M7_INPUT and ECO_M7_OUTPUT (database files),
# ECO_M7_REPORT (a text report). The step fails if it finds no M7 straps or
# no via to copy, or adds no strap.

import os
import sys
from collections import defaultdict

import odb

# New strap columns beside each existing M7 strap (um)
OFFSETS_UM = (3.6, 7.2)
# Clearance to other M7 shapes, across and along the strap (um), and to cuts
CLEAR_ACROSS_UM = 0.10
CLEAR_ALONG_UM = 0.15
CLEAR_CUT_UM = 0.10
# A piece is kept from this length up (um)
MIN_PIECE_UM = 3.0


def fail(text):
    print(f"ECO FAIL: {text}")
    sys.exit(1)


def via_layers(via):
    return {b.getTechLayer().getName() for b in via.getBoxes()}


def via_boxes(via, x, y):
    return [(b.getTechLayer().getName(), (x + b.xMin(), y + b.yMin(), x + b.xMax(), y + b.yMax()))
            for b in via.getBoxes()]


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["ECO_M7_INPUT"])
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDefUnits()
    um = lambda v: int(round(v * dbu))
    core = block.getCoreArea()

    # Obstacles on M7 and the cuts next to it: every shape of a signal net,
    # the ports, and the grid's own M7 shapes
    obstacles = defaultdict(list)   # layer -> [box]
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            shape = odb.dbWirePathShape()
            while paths.getNextShape(shape):
                s = shape.shape
                if s.isVia():
                    via = s.getTechVia() or s.getVia()
                    x, y = s.getViaXY()
                    for layer, box in via_boxes(via, x, y):
                        if layer in ("M7", "V6", "V7"):
                            obstacles[layer].append(box)
                elif s.getTechLayer().getName() == "M7":
                    obstacles["M7"].append((s.xMin(), s.yMin(), s.xMax(), s.yMax()))
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for b in bpin.getBoxes():
                if b.getTechLayer().getName() in ("M7", "V6", "V7"):
                    obstacles[b.getTechLayer().getName()].append((b.xMin(), b.yMin(), b.xMax(), b.yMax()))
    signal_m7 = len(obstacles["M7"])

    # The grid: M7 straps, M6 and M8 straps by net, and the vias between
    straps = defaultdict(list)      # net -> [(x0, y0, x1, y1)] on M7
    rows6 = defaultdict(list)       # net -> [(y centre, x0, x1)]
    rows8 = defaultdict(list)
    via67 = via78 = None
    supplies = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        name = net.getName()
        supplies[name] = net
        for swire in net.getSWires():
            for b in swire.getWires():
                if b.isVia():
                    via = b.getBlockVia() or b.getTechVia()
                    layers = via_layers(via)
                    if layers == {"M6", "V6", "M7"} and via67 is None:
                        via67 = via
                    if layers == {"M7", "V7", "M8"} and via78 is None:
                        via78 = via
                    x, y = b.getViaXY()
                    for layer, box in via_boxes(via, x, y):
                        if layer in ("M7", "V6", "V7"):
                            obstacles[layer].append(box)
                    continue
                layer = b.getTechLayer().getName()
                box = (b.xMin(), b.yMin(), b.xMax(), b.yMax())
                if layer == "M7":
                    obstacles["M7"].append(box)
                    if box[3] - box[1] > 20 * (box[2] - box[0]):
                        straps[name].append(box)
                elif layer in ("M6", "M8") and box[2] - box[0] > box[3] - box[1]:
                    (rows6 if layer == "M6" else rows8)[name].append(((box[1] + box[3]) // 2, box[0], box[2]))
    if not straps:
        fail("the grid has no M7 straps")
    if via67 is None or via78 is None:
        fail("the grid has no M6 to M7 or M7 to M8 via to copy")
    width = {b[2] - b[0] for boxes in straps.values() for b in boxes}
    if len(width) != 1:
        fail(f"M7 straps of several widths: {sorted(width)}")
    width = width.pop()
    # The templates must fit a crossing of the M7 straps
    for via in (via67, via78):
        m7 = [b for b in via.getBoxes() if b.getTechLayer().getName() == "M7"][0]
        if m7.xMax() - m7.xMin() != width:
            fail(f"via {via.getName()} is not as wide as the M7 straps")

    def blocked_spans(x0, x1):
        """y spans on which a new strap from x0 to x1 meets an obstacle."""
        spans = []
        for layer, gap in (("M7", um(CLEAR_ACROSS_UM)), ("V6", um(CLEAR_CUT_UM)), ("V7", um(CLEAR_CUT_UM))):
            along = um(CLEAR_ALONG_UM) if layer == "M7" else um(CLEAR_CUT_UM)
            for b in obstacles[layer]:
                if b[0] < x1 + gap and b[2] > x0 - gap:
                    spans.append((b[1] - along, b[3] + along))
        return sorted(spans)

    def free_pieces(y0, y1, spans):
        pieces = []
        at = y0
        for s0, s1 in spans:
            if s1 <= at:
                continue
            if s0 > at:
                pieces.append((at, min(s0, y1)))
            at = max(at, s1)
            if at >= y1:
                break
        if at < y1:
            pieces.append((at, y1))
        return [p for p in pieces if p[1] - p[0] >= um(MIN_PIECE_UM)]

    def crossings(rows, x0, x1, y0, y1, via):
        """Centres of the rows that a piece crosses with room for the whole via."""
        vb = [b for b in via.getBoxes() if b.getTechLayer().getName() == "M7"][0]
        return [y for y, r0, r1 in rows
                if r0 <= x0 and x1 <= r1 and y0 <= y + vb.yMin() and y + vb.yMax() <= y1]

    layer7 = tech.findLayer("M7")
    report = []
    added = defaultdict(int)
    vias_added = 0
    length = 0
    new_swire = {}
    existing = sorted({b[0] for boxes in straps.values() for b in boxes})
    for name in sorted(straps):
        for box in sorted(straps[name]):
            for offset in OFFSETS_UM:
                x0 = box[0] + um(offset)
                x1 = x0 + width
                if x1 > core.xMax() - um(1.0):
                    continue
                if any(abs(x0 - e) < um(1.0) for e in existing):
                    continue
                pieces = free_pieces(box[1], box[3], blocked_spans(x0, x1))
                kept = 0
                for y0, y1 in pieces:
                    at6 = crossings(rows6[name], x0, x1, y0, y1, via67)
                    at8 = crossings(rows8[name], x0, x1, y0, y1, via78)
                    if not at6 or not at8:
                        continue
                    swire = new_swire.get(name)
                    if swire is None:
                        swire = odb.dbSWire_create(supplies[name], "ROUTED")
                        new_swire[name] = swire
                    odb.dbSBox_create(swire, layer7, x0, y0, x1, y1, "STRIPE")
                    xc = (x0 + x1) // 2
                    for y in at6:
                        odb.dbSBox_create(swire, via67, xc, y, "STRIPE")
                    for y in at8:
                        odb.dbSBox_create(swire, via78, xc, y, "STRIPE")
                    vias_added += len(at6) + len(at8)
                    length += y1 - y0
                    kept += 1
                added[name] += kept
                report.append(f"{name} x {x0 / dbu:.3f}: {kept} of {len(pieces)} free pieces kept")

    summary = (f"signal shapes on M7 {signal_m7}; new M7 strap pieces " +
               ", ".join(f"{n} {added[n]}" for n in sorted(supplies)) +
               f"; {length / dbu:.1f} um; via arrays {vias_added}")
    with open(os.environ["ECO_M7_REPORT"], "w") as out:
        out.write("# M7 supply straps in free tracks (flow/eco/eco_supply_m7.py)\n")
        out.write(f"# {summary}\n")
        out.write("\n".join(report) + "\n")
    print(summary)
    if not sum(added.values()):
        fail("no strap was added")
    odb.write_db(db, os.environ["ECO_M7_OUTPUT"])


main()
