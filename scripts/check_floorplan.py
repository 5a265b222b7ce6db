#!/usr/bin/env python3
"""Holds a placed partition and its flow settings to the floorplan and scan targets."""

import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    # The odb module exists only inside OpenROAD, so run again there
    script = os.path.abspath(__file__)
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", script] + sys.argv[1:])

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

TARGETS = {
    "rdp_pc": {
        "utilization": 0.56,
        "chains": 8,
        "chain_limit": 800,
        "top_layer": "M6",
        "supply_layer": "M6",
        "south": "phy_pin_order",
        "north": ["core_clk", "core_rst_n", "burst_*", "cfg_*", "stat_*",
                  "test_mode", "scan_en", "scan_in*", "scan_out*"],
        "clock_ports": ["rck", "core_clk"],
        "settings": {
            "floorplan": "flow/rdp_pc/2_1_floorplan.tcl",
            "layers": "flow/common/open_stage.tcl",
        },
    },
}

failures = []


def check(ok, item, detail):
    print(f"{'pass' if ok else 'FAIL'}  {item}: {detail}")
    if not ok:
        failures.append(item)


def tcl_list(file, variable):
    result = subprocess.run(["tclsh"], input=f"source {file}\nputs [join ${variable} \\n]\n",
                            capture_output=True, text=True, check=True)
    return result.stdout.split()


def layer_level(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise ValueError(f"unknown routing layer {name}")
    return int(match.group(1))


def matches(name, patterns):
    return any(re.fullmatch(re.escape(p).replace(r"\*", ".*"), name) for p in patterns)


def clock_sources(iterm):
    """Ports behind a clock pin, through buffers, the test mux and clock gates' CLK."""
    sources = set()
    nets = [iterm.getNet()]
    seen = set()
    while nets:
        net = nets.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        sources.update(bterm.getName() for bterm in net.getBTerms())
        for driver in net.getITerms():
            if not driver.isOutputSignal():
                continue
            inst = driver.getInst()
            if inst.getMaster().getName().startswith("ICG"):
                nets.append(inst.findITerm("CLK").getNet())
                continue
            nets.extend(i.getNet() for i in inst.getITerms() if i.isInputSignal())
    return sources


def through_buffers(net):
    """Nets reached from a net through buffers, hold delay cells and inverters, their SI loads and
    their ports."""
    nets = [net]
    loads = []
    outputs = set()
    index = 0
    while index < len(nets):
        current = nets[index]
        index += 1
        outputs.update(b.getName() for b in current.getBTerms())
        for iterm in current.getITerms():
            if iterm.getMTerm().getName() == "SI":
                loads.append(iterm)
                continue
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            signals = [i for i in inst.getITerms() if i.isInputSignal() or i.isOutputSignal()]
            if len(signals) == 2 and inst.getMaster().getName().startswith(("BUF", "INV", "HB")):
                driven = next(i for i in signals if i.isOutputSignal()).getNet()
                if driven is not None and driven not in nets:
                    nets.append(driven)
    return nets, loads, outputs


def main():
    arguments = sys.argv[1:]
    settings_root = ROOT
    if arguments[:1] == ["--settings"] and len(arguments) > 1:
        settings_root = arguments[1]
        arguments = arguments[2:]
    if len(arguments) != 2 or arguments[0] not in TARGETS:
        sys.exit(f"usage: check_floorplan.py [--settings ROOT] {{{','.join(TARGETS)}}} DATABASE.odb")
    design, path = arguments
    target = TARGETS[design]
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: no database {path}")

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    insts = list(block.getInsts())
    print(f"{design}: {path}, die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, {len(insts)} instances")

    # Utilization: cells, taps and macros over the core
    # Fill and decap cells of a routed database are not counted, as in signoff's placement figures
    cell_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in insts
                    if not i.getMaster().getName().startswith(("FILLER", "DECAP")))
    utilization = cell_area / (core.dx() * core.dy())
    check(utilization <= target["utilization"], "utilization",
          f"{100 * utilization:.1f}% (limit {100 * target['utilization']:.0f}%)")

    unplaced = [i.getName() for i in insts if not i.isPlaced()]
    check(not unplaced, "placed", f"{len(unplaced)} unplaced instances {unplaced[:3]}")

    # Keep-outs: the margin between die and core, and the placement blockages
    outside = []
    for inst in insts:
        box = inst.getBBox()
        if (box.xMin() < core.xMin() or box.yMin() < core.yMin()
                or box.xMax() > core.xMax() or box.yMax() > core.yMax()):
            outside.append(inst.getName())
    check(not outside, "core keep-out", f"{len(outside)} instances outside the core {outside[:3]}")
    blocked = []
    for blockage in block.getBlockages():
        area = blockage.getBBox()
        for inst in insts:
            box = inst.getBBox()
            if (box.xMin() < area.xMax() and area.xMin() < box.xMax()
                    and box.yMin() < area.yMax() and area.yMin() < box.yMax()):
                blocked.append(inst.getName())
    check(not blocked, "placement blockages", f"{len(blocked)} instances inside blockages {blocked[:3]}")

    # Pin sides and order
    south_order = tcl_list(os.path.join(ROOT, "flow/common/phy_pins.tcl"), target["south"])
    top_level = layer_level(target["top_layer"])
    sides = {}
    bad_layers = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            sides[bterm.getName()] = ("none", 0)
            continue
        box = boxes[0]
        if layer_level(box.getTechLayer().getName()) > top_level:
            bad_layers.append(bterm.getName())
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        if box.yMin() <= die.yMin():
            sides[bterm.getName()] = ("south", x)
        elif box.yMax() >= die.yMax():
            sides[bterm.getName()] = ("north", x)
        elif box.xMin() <= die.xMin():
            sides[bterm.getName()] = ("west", y)
        elif box.xMax() >= die.xMax():
            sides[bterm.getName()] = ("east", y)
        else:
            sides[bterm.getName()] = ("inside", x)
    wrong = [n for n in south_order if sides.get(n, ("missing",))[0] != "south"]
    check(not wrong, "south pins", f"{len(south_order)} PHY pins, {len(wrong)} elsewhere {wrong[:3]}")
    north = [n for n in sides if n not in south_order]
    wrong = [n for n in north if not matches(n, target["north"]) or sides[n][0] != "north"]
    check(not wrong, "north pins", f"{len(north)} pins, {len(wrong)} off the north edge or unlisted {wrong[:3]}")
    placed_order = sorted((n for n in sides if sides[n][0] == "south"), key=lambda n: sides[n][1])
    check(placed_order == south_order, "PHY pin order",
          "lane order with rck in the middle" if placed_order == south_order
          else f"first difference at position {next((i for i, (a, b) in enumerate(zip(placed_order, south_order)) if a != b), min(len(placed_order), len(south_order)))}")
    middle = south_order.index("rck") if "rck" in south_order else -1
    check(abs(2 * middle - (len(south_order) - 1)) <= 1, "rck position",
          f"pin {middle} of {len(south_order)}")
    check(not bad_layers, "pin layers", f"{len(bad_layers)} pins above {target['top_layer']} {bad_layers[:3]}")

    # Routing layers: shapes in the database and the flow's setting
    high = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layers = []
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layers = [via.getTopLayer()]
                else:
                    layers = [box.getTechLayer()]
                for layer in layers:
                    if layer.getType() == "ROUTING" and layer_level(layer.getName()) > top_level:
                        high.add(layer.getName())
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while (step := decoder.next()) != odb.dbWireDecoder.END_DECODE:
                layer = decoder.getLayer()
                if layer is not None and layer_level(layer.getName()) > top_level:
                    high.add(layer.getName())
    check(not high, "layers in use", f"nothing above {target['top_layer']}" if not high else f"shapes on {sorted(high)}")
    settings = open(os.path.join(settings_root, target["settings"]["layers"])).read()
    match = re.search(r"set_routing_layers\s+-signal\s+(M\d+)-(M\d+)", settings)
    check(bool(match) and layer_level(match.group(2)) <= top_level, "flow routing layers",
          f"signal {match.group(1)}-{match.group(2)}" if match else "no set_routing_layers -signal in the flow")
    settings = open(os.path.join(settings_root, target["settings"]["floorplan"])).read()
    match = re.search(r"^set utilization ([0-9.]+)", settings, re.M)
    check(bool(match) and float(match.group(1)) <= target["utilization"], "flow utilization",
          f"outline sized at {match.group(1)}" if match else "no utilization setting in the floorplan")

    # Supply pins
    supply = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            supply[bterm.getName()] = {box.getTechLayer().getName()
                                       for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    good = supply and all(layers == {target["supply_layer"]} for layers in supply.values())
    check(bool(good), "supply pins", ", ".join(f"{n} on {sorted(l)}" for n, l in supply.items()) or "none")

    # Macros
    macros = [i for i in insts if i.getMaster().isBlock()]
    check(True, "macros", f"{len(macros)} in this partition")

    # Scan chains from each scan_in to its scan_out
    scan_flops = {i.getName(): i for i in insts if i.getMaster().getName().startswith("SDFH")}
    other_flops = [i.getName() for i in insts
                   if i.getMaster().findMTerm("CLK") is not None
                   and not i.getMaster().getName().startswith(("SDFH", "ICG"))]
    unscanned = [n for n in other_flops if "reset" not in n]
    check(not unscanned, "unscanned flops",
          f"{len(other_flops)} reset synchronizer flops left out, {len(unscanned)} others {unscanned[:3]}")
    visited = set()
    chains = []
    for bterm in sorted(block.getBTerms(), key=lambda b: b.getName()):
        match = re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName())
        if not match:
            continue
        index = int(match.group(1))
        net = bterm.getNet()
        members = []
        end = None
        problem = ""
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
        trees = set()
        for inst in members:
            sources = clock_sources(inst.findITerm("CLK"))
            trees.add(next((p for p in target["clock_ports"] if p in sources), "none"))
        chains.append(index)
        last = members[-1].getName() if members else ""
        ok = (end is not None and not problem and 0 < len(members) <= target["chain_limit"]
              and len(trees) == 1 and "none" not in trees and ".stage1" not in last)
        check(ok, f"chain {index}",
              f"{len(members)} flops on {'/'.join(sorted(trees))}, ends on {last or 'nothing'}"
              + (f", {problem}" if problem else "") + ("" if end is not None else ", never reaches its scan_out"))
    check(len(chains) == target["chains"], "chain count", f"{len(chains)} (target {target['chains']})")
    missing = sorted(set(scan_flops) - visited)
    check(not missing, "flops in chains", f"{len(visited)} of {len(scan_flops)} scan flops {missing[:3]}")

    print(f"check_floorplan: {'FAIL' if failures else 'PASS'}"
          + (f" ({', '.join(failures)})" if failures else ""))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
