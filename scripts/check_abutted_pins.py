#!/usr/bin/env python3
"""Nets of the top that join a top port to a partition pin by coincident pin shapes, with no wire.

The PHY and word-clock ports of rdp_top lie on the partitions' own pins at the die's south
edge, so those nets carry no wire and sign-off's parasitics check reads them as having no
parasitics. This check stands in for that item: every such net must have exactly one top port
and one partition pin, and a shape of the port must overlap a shape of the pin on the same
layer. Any other net without a wire fails.
Usage: check_abutted_pins.py TOP.odb
"""

import os
import sys

try:
    import odb
except ImportError:
    # The odb module exists only inside OpenROAD, so run again there
    script = os.path.abspath(__file__)
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", script] + sys.argv[1:])


def boxes_of_iterm(iterm):
    # Partitions stand unrotated (R0); a pin shape moves by the instance's origin
    inst = iterm.getInst()
    if inst.getOrient() != "R0":
        return []
    x, y = inst.getOrigin()
    result = []
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            if layer is None:
                continue
            result.append((layer.getName(), odb.Rect(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)))
    return result


def boxes_of_bterm(bterm):
    result = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            result.append((box.getTechLayer().getName(), odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return result


def overlaps(a, b):
    return a.xMin() <= b.xMax() and b.xMin() <= a.xMax() and a.yMin() <= b.yMax() and b.yMin() <= a.yMax()


def main():
    if len(sys.argv) != 2 or not os.path.isfile(sys.argv[1]):
        print(f"FAIL  database: no database {sys.argv[1:]}")
        print("ABUTTED PINS FAIL")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    joined = 0
    unloaded = 0
    failures = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        if net.getWire() is not None:
            continue
        bterms = list(net.getBTerms())
        iterms = list(net.getITerms())
        if not iterms:
            # A port with no load (the unread cfg_wdata bits) or an empty net: nothing to time
            unloaded += 1
            continue
        if len(bterms) == 1 and len(iterms) == 1 and iterms[0].getInst().getMaster().getName() == "rdp_pc":
            port = boxes_of_bterm(bterms[0])
            pin = boxes_of_iterm(iterms[0])
            if any(lp == li and overlaps(rp, ri) for lp, rp in port for li, ri in pin):
                joined += 1
                continue
            failures.append(f"{net.getName()}: port and partition pin do not touch")
            continue
        failures.append(f"{net.getName()}: no wire, {len(bterms)} ports, {len(iterms)} pins")
    print(f"{joined} nets join a top port to a partition pin by coincident shapes; "
          f"{unloaded} nets without a wire have no pin of a cell")
    for failure in failures[:20]:
        print(f"FAIL  {failure}")
    if len(failures) > 20:
        print(f"FAIL  and {len(failures) - 20} more")
    print("ABUTTED PINS " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


sys.exit(main())
