#!/usr/bin/env python3
"""Holds the placed top and its flow settings to the floorplan and scan targets."""

import os
import re
import sys

try:
    import odb
except ImportError:
    # The odb module exists only inside OpenROAD, so run again there
    script = os.path.abspath(__file__)
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", script] + sys.argv[1:])

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import clock_sources, layer_level, through_buffers  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

UTILIZATION = 0.52
CHANNEL_LIMIT = 12.0
PARTITIONS = ["u_pc0", "u_pc1", "u_pc2", "u_pc3"]
PARTITION_TOP_LAYER = "M6"
TOP_LAYER = "M7"
SUPPLY_LAYERS = ["M8", "M9"]
NOC_SHARE = 1.0 / 3.0
SRAM = "fakeregfile_128x64"
SRAM_COUNT = 16
CHAIN_PORTS = range(32, 44)
CHAIN_LIMIT = 800
PORT_STRIP = 4.32
SOUTH = [r"phy\d_.*", r"rck\d", r"rck\d_rst_n"]
NORTH = [r"rd\d_.*", r"tag\d_.*", r"cfg_.*", r"irq", r"core_clk", r"core_rst_n", r"scan_clk",
         r"test_mode", r"scan_en", r"scan_in\[\d+\]", r"scan_out\[\d+\]"]
SETTINGS = {
    "floorplan": "flow/rdp_top/2_1_floorplan.tcl",
    "layers": "flow/rdp_top/congestion.tcl",
}

failures = []


def check(ok, item, detail):
    print(f"{'pass' if ok else 'FAIL'}  {item}: {detail}")
    if not ok:
        failures.append(item)


def overlap(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def main():
    arguments = sys.argv[1:]
    settings_root = ROOT
    if arguments[:1] == ["--settings"] and len(arguments) > 1:
        settings_root = arguments[1]
        arguments = arguments[2:]
    if len(arguments) != 1:
        sys.exit("usage: check_floorplan_top.py [--settings ROOT] DATABASE.odb")
    path = arguments[0]
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan_top: no database {path}")

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    insts = list(block.getInsts())
    print(f"rdp_top: {path}, die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, {len(insts)} instances")

    unplaced = [i.getName() for i in insts if not i.isPlaced()]
    check(not unplaced, "placed", f"{len(unplaced)} unplaced instances {unplaced[:3]}")

    # Utilization: the top's own cells over its rows, which stop at the halos
    # of the partitions and SRAMs
    macros = [i for i in insts if i.getMaster().isBlock()]
    cell_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight()
                    for i in insts if not i.getMaster().isBlock())
    free_area = sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows())
    kept_out = 0
    for row in block.getRows():
        box = row.getBBox()
        for blockage in block.getBlockages():
            area = blockage.getBBox()
            width = min(box.xMax(), area.xMax()) - max(box.xMin(), area.xMin())
            height = min(box.yMax(), area.yMax()) - max(box.yMin(), area.yMin())
            kept_out += max(0, width) * max(0, height)
    utilization = cell_area / free_area if free_area > 0 else 1.0
    outside = cell_area / (free_area - kept_out) if free_area > kept_out else 1.0
    check(utilization <= UTILIZATION, "band utilization",
          f"{100 * utilization:.1f}% ({cell_area / dbu / dbu:.0f} um2 of cells over "
          f"{free_area / dbu / dbu:.0f} um2 of rows, limit {100 * UTILIZATION:.0f}%), "
          f"{100 * outside:.1f}% over the rows outside placement blockages")

    # Partitions along the south edge, in order from west to east
    found = {i.getName(): i for i in macros if i.getName() in PARTITIONS}
    check(len(found) == len(PARTITIONS), "partitions", f"{len(found)} of {len(PARTITIONS)} found")
    boxes = [found[name].getBBox() for name in PARTITIONS if name in found]
    # Only the strip of port buffers lies between a partition and the south edge
    on_south = all(0 <= box.yMin() - die.yMin() <= round(PORT_STRIP * dbu) for box in boxes)
    check(on_south, "partitions on the south edge",
          ", ".join(f"{name} at y {found[name].getBBox().yMin() / dbu:.3f}" for name in PARTITIONS if name in found))
    gaps = [(b.xMin() - a.xMax()) / dbu for a, b in zip(boxes, boxes[1:])]
    ordered = len(boxes) == len(PARTITIONS) and all(gap >= 0 for gap in gaps)
    check(ordered, "partition order", "u_pc0 to u_pc3 from west to east" if ordered
          else f"gaps {['%.2f' % g for g in gaps]} um")
    wide = [g for g in gaps if g > CHANNEL_LIMIT]
    check(bool(gaps) and not wide, "partition channels",
          f"{', '.join('%.2f' % g for g in gaps)} um (limit {CHANNEL_LIMIT:.0f})")
    high = set()
    for inst in [found[n] for n in PARTITIONS if n in found]:
        master = inst.getMaster()
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getType() == "ROUTING" \
                            and layer_level(layer.getName()) > layer_level(PARTITION_TOP_LAYER):
                        high.add(f"{mterm.getName()} on {layer.getName()}")
        for box in master.getObstructions():
            layer = box.getTechLayer()
            if layer is not None and layer.getType() == "ROUTING" \
                    and layer_level(layer.getName()) > layer_level(PARTITION_TOP_LAYER):
                high.add(f"obstruction on {layer.getName()}")
    check(not high, "partition layers", f"nothing above {PARTITION_TOP_LAYER}" if not high else sorted(high)[:3])

    # Pin sides: PHY words and word clocks south, below their own partition, the rest north
    wrong = []
    away = []
    pin_layers = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes_of_pin = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes_of_pin:
            wrong.append(name)
            continue
        box = boxes_of_pin[0]
        pin_layers.add(box.getTechLayer().getName())
        side = "south" if box.yMin() <= die.yMin() else "north" if box.yMax() >= die.yMax() else "other"
        want = "south" if any(re.fullmatch(p, name) for p in SOUTH) else \
            "north" if any(re.fullmatch(p, name) for p in NORTH) else "listed"
        if side != want:
            wrong.append(name)
            continue
        if want == "south":
            partition = found.get(f"u_pc{name[3]}")
            x = (box.xMin() + box.xMax()) // 2
            if partition is None or not partition.getBBox().xMin() <= x <= partition.getBBox().xMax():
                away.append(name)
    check(not wrong, "pin sides", f"{len(wrong)} pins off their edge or unlisted {wrong[:3]}")
    check(not away, "PHY pins below their partition", f"{len(away)} elsewhere {away[:3]}")
    high_pins = sorted(layer for layer in pin_layers if layer_level(layer) > layer_level(TOP_LAYER))
    check(not high_pins, "pin layers", f"{sorted(pin_layers)}")

    # SRAMs in one row, in mirrored pairs whose pin edges face each other
    srams = sorted((i for i in macros if i.getMaster().getName() == SRAM), key=lambda i: i.getBBox().xMin())
    rows = {i.getBBox().yMin() for i in srams}
    check(len(srams) == SRAM_COUNT and len(rows) == 1, "SRAM row",
          f"{len(srams)} SRAMs in {len(rows)} rows")
    facing = []
    for left, right in zip(srams[0::2], srams[1::2]):
        edges = []
        for inst in (left, right):
            box = inst.getBBox()
            pin = next(i for i in inst.getITerms() if i.getSigType() == "SIGNAL" and i.getMTerm().getMPins())
            x = (pin.getBBox().xMin() + pin.getBBox().xMax()) / 2
            edges.append("east" if x - box.xMin() > box.xMax() - x else "west")
        if edges != ["east", "west"] or left.getOrient() == right.getOrient():
            facing.append(f"{left.getName()} {left.getOrient()} / {right.getName()} {right.getOrient()}")
    check(len(srams) == SRAM_COUNT and not facing, "SRAM pairs",
          f"{len(srams) // 2} pairs, {len(facing)} not facing {facing[:2]}")

    # NoC: a third of the M7 tracks blocked over the whole outline
    m7 = tech.findLayer("M7")
    grid = block.findTrackGrid(m7)
    tracks = list(grid.getGridX()) if grid is not None else []
    noc = [o.getBBox() for o in block.getObstructions()
           if o.getBBox().getTechLayer() is not None and o.getBBox().getTechLayer().getName() == "M7"
           and o.getBBox().yMin() <= die.yMin() and o.getBBox().yMax() >= die.yMax()]
    half = m7.getWidth() // 2
    blocked = sum(1 for x in tracks if any(b.xMin() <= x - half and x + half <= b.xMax() for b in noc))
    share = blocked / len(tracks) if tracks else 0.0
    check(share >= NOC_SHARE - 0.005, "NoC tracks on M7",
          f"{blocked} of {len(tracks)} tracks blocked ({100 * share:.1f}%, at least {100 * NOC_SHARE:.1f}%)")
    crossing = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                if box.getTechLayer().getName() == "M7" and any(overlap(box, b) for b in noc):
                    crossing += 1
    check(crossing == 0, "NoC tracks free", f"{crossing} supply shapes on blocked M7 tracks")

    # Routing layers: signal shapes and the flow's setting up to M7, supply above only on M8 and M9
    high = set()
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while decoder.next() != odb.dbWireDecoder.END_DECODE:
                layer = decoder.getLayer()
                if layer is not None and layer_level(layer.getName()) > layer_level(TOP_LAYER):
                    high.add(layer.getName())
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and layer.getType() == "ROUTING" \
                        and layer_level(layer.getName()) > layer_level(TOP_LAYER) \
                        and layer.getName() not in SUPPLY_LAYERS:
                    high.add(layer.getName())
    check(not high, "layers in use", f"signals up to {TOP_LAYER}, supply on {'/'.join(SUPPLY_LAYERS)} above"
          if not high else f"shapes on {sorted(high)}")
    settings = open(os.path.join(settings_root, SETTINGS["layers"])).read()
    match = re.search(r"set_routing_layers\s+-signal\s+(M\d+)-(M\d+)", settings)
    check(bool(match) and layer_level(match.group(2)) <= layer_level(TOP_LAYER), "flow routing layers",
          f"signal {match.group(1)}-{match.group(2)}" if match else "no set_routing_layers -signal in the flow")
    settings = open(os.path.join(settings_root, SETTINGS["floorplan"])).read()
    match = re.search(r"^set utilization ([0-9.]+)", settings, re.M)
    check(bool(match) and float(match.group(1)) <= UTILIZATION, "flow utilization",
          f"band sized at {match.group(1)}" if match else "no utilization setting in the floorplan")

    # The top's twelve chains, each from scan_in to scan_out of one index
    scan_flops = {i.getName() for i in insts if i.getMaster().getName().startswith("SDFH")}
    visited = set()
    lengths = []
    for index in CHAIN_PORTS:
        bterm = block.findBTerm(f"scan_in[{index}]")
        net = bterm.getNet() if bterm is not None else None
        members = []
        end = None
        problem = "" if bterm is not None else "no scan_in port"
        while net is not None:
            nets, loads, outputs = through_buffers(net)
            if f"scan_out[{index}]" in outputs:
                end = net
                break
            if len(loads) != 1:
                problem = f"{len(loads)} SI loads after {net.getName()}"
                break
            inst = loads[0].getInst()
            if inst.getName() in visited:
                problem = f"{inst.getName()} reached twice"
                break
            visited.add(inst.getName())
            members.append(inst)
            net = inst.findITerm("QN").getNet()
        trees = {"core_clk" if "core_clk" in clock_sources(i.findITerm("CLK")) else "other" for i in members}
        last = members[-1].getName() if members else ""
        ok = (end is not None and not problem and 0 < len(members) <= CHAIN_LIMIT
              and trees == {"core_clk"} and ".stage1" not in last)
        lengths.append(len(members))
        check(ok, f"chain {index}",
              f"{len(members)} flops on {'/'.join(sorted(trees))}, ends on {last or 'nothing'}"
              + (f", {problem}" if problem else "") + ("" if end is not None else ", never reaches its scan_out"))
    check(len(lengths) == len(CHAIN_PORTS), "chain count", f"{len(lengths)} (target {len(CHAIN_PORTS)})")
    missing = sorted(scan_flops - visited)
    check(not missing, "flops in chains", f"{len(visited)} of {len(scan_flops)} scan flops {missing[:3]}")

    print(f"check_floorplan_top: {'FAIL' if failures else 'PASS'}"
          + (f" ({', '.join(failures)})" if failures else ""))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
