#!/usr/bin/env python3
"""Logic of ECO 1 (counter saturation interrupt) as a patch on release 1.2's routed netlist.

Usage: scripts/eco1_plan.py RELEASE.v PATCHED.v OUT   (both in OpenROAD's Verilog)

The patch works at nets that the release already has, found by their function in random
simulation: each counter's registered bits, its increment and its clear, the decoded register
addresses, and the D inputs of cfg_rdata[8], cfg_rdata[9] and irq. The logic between them is
written as a small module (OUT/patch_source.v), mapped by Yosys and ABC onto the release's cells,
and added to the netlist. The patched netlist is then simulated against the synthesized patched
RTL (PATCHED.v): every register's next state, every macro input and every output must agree on
every vector, in general random runs and in runs that hold the counters next to saturation and
the address on the status registers. Simulation only nominates a net of the release: each one is
taken once Yosys's SAT solver proves it equal to its function for every input, and the next state
of every register that the patch drives or adds is proved equal to the patched RTL's. OUT/patch.json lists the cells and connections for the
database; OUT/plan.log gives what was found and the comparison.
"""

import glob
import json
import os
import pathlib
import random
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from eco_netlist import Cone, Library, Netlist, Simulator, Sources, db_name, prove  # noqa: E402

WIDTH = 2048
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
KINDS = ["parity", "corrected", "uncorrectable", "dropped"]
ADDRESS_INFO, ADDRESS_IRQ_STATUS, ADDRESS_IRQ_ENABLE = 0x000, 0x001, 0x002
ADDRESS_TAG_ERRORS = 0x020
NEW_STATUS = "u_status_registers.irq_status[8]$_SDFF_PN0_"
NEW_ENABLE = "u_status_registers.irq_enable[8]$_SDFF_PN0_"
FIXED = {"port:scan_en": 0, "port:test_mode": 0}
PROOF_TRIES = 12
# A decode deeper than this is built again from the address registers, whose decode takes 3 to 4
# levels: reusing the release's deeper nets (up to 9 levels) put the patch's paths past the margin.
MAX_LEVELS = 4
# Mapping for delay: ABC's target for the patch's own logic, in ps at the slow corner
ABC_DELAY_PS = int(os.environ.get("ECO1_ABC_DELAY_PS", "150"))
DONT_USE = ["*x1p*", "*xp*", "SDF*", "DFF*", "ICG*", "DHL*", "DLL*", "HB*", "TIE*"]

log_lines = []


def log(text):
    print(text)
    log_lines.append(text)


def counters():
    """Name, flop prefix and register address of every counter."""
    result = []
    for pc in range(4):
        for index, kind in enumerate(KINDS):
            result.append((f"{kind}{pc}", f"u_status_registers.g_pc_counters[{pc}].u_{kind}.count",
                           0x010 + 4 * pc + index))
    result.append(("tag", "u_status_registers.u_tag_errors.count", ADDRESS_TAG_ERRORS))
    return result


def flop_named(flops, prefix):
    matches = [name for name in flops if name.split("$")[0] == prefix]
    if len(matches) != 1:
        raise SystemExit(f"eco1_plan: {len(matches)} registers named {prefix}")
    return matches[0]


def lane_values(width, pick):
    """A free source's bits from a per-vector function."""
    value = 0
    for lane in range(width):
        if pick(lane):
            value |= 1 << lane
    return value


def make_sources(flops, seed, mode):
    """Random sources; mode 'general', 'near' (counters near 0xFFFF, status addresses) or 'step'."""
    sources = Sources(WIDTH, seed)
    sources.fixed["port:scan_en"] = 0
    sources.fixed["port:test_mode"] = 0
    generator = random.Random(f"{seed}:{mode}")
    if mode == "general":
        return sources
    address_flops = [flop_named(flops, f"u_config_port.access_address[{bit}]") for bit in range(10)]
    addresses = []
    interesting = [0x000, 0x001, 0x002, 0x003, 0x005, 0x020] + list(range(0x010, 0x020))
    for lane in range(WIDTH):
        addresses.append(generator.choice(interesting) if generator.random() < 0.8 else generator.getrandbits(10))
    for bit, name in enumerate(address_flops):
        sources.fixed[f"flop:{name}"] = lane_values(WIDTH, lambda lane: addresses[lane] >> bit & 1)
    for _, prefix, _ in counters():
        values = []
        for lane in range(WIDTH):
            if mode == "step":
                values.append(generator.getrandbits(16) & 0x7ff0)
            elif generator.random() < 0.7:
                values.append(0xfff8 + generator.getrandbits(3))
            else:
                values.append(generator.getrandbits(16))
        for bit in range(16):
            name = flop_named(flops, f"{prefix}[{bit}]")
            sources.fixed[f"flop:{name}"] = lane_values(WIDTH, lambda lane: values[lane] >> bit & 1)
    reset = flop_named(flops, "u_core_reset_sync.reset_n_out")
    sources.fixed[f"flop:{reset}"] = lane_values(WIDTH, lambda lane: mode == "step" or generator.random() < 0.9)
    if mode == "step":
        sources.fixed[f"flop:{flop_named(flops, 'u_config_port.access_valid')}"] = 0
    return sources


def state(sources, name):
    return sources(f"flop:{name}") & ((1 << WIDTH) - 1)


def fanout_nets(netlist, simulator, start_nets):
    """Every net reached from start_nets through gates (not through registers)."""
    loads = {}
    for name, (cell, pins) in netlist.instances.items():
        entry = netlist.library.cells.get(cell)
        if entry is None or entry["state"] is not None or entry["latch"]:
            continue
        outputs = [net for pin, net in pins.items() if netlist.library.direction(cell, pin) == "output"]
        for pin, net in pins.items():
            if netlist.library.direction(cell, pin) != "output":
                loads.setdefault(net, []).extend(outputs)
    seen = set(start_nets)
    stack = list(start_nets)
    while stack:
        for net in loads.get(stack.pop(), []):
            if net not in seen:
                seen.add(net)
                stack.append(net)
    return seen


def load_counts(netlist):
    counts = {}
    for cell, pins in netlist.instances.values():
        for pin, net in pins.items():
            if cell in netlist.library.cells and netlist.library.direction(cell, pin) != "output":
                counts[net] = counts.get(net, 0) + 1
    return counts


def signature_index(simulator, nets):
    index = {}
    for net in nets:
        index.setdefault(simulator.net(net), []).append(net)
    return index


def candidates(indexes, references, loads, depth, exclude=()):
    """Nets with the reference signature in every pass, or its complement, as (net, polarity),
    the shallowest first (levels of logic from a register or port), then true polarity, then
    fewest loads. A signature only nominates a net: it is taken once a proof shows it equal."""
    mask = (1 << WIDTH) - 1
    found_all = []
    for polarity, flip in ((1, 0), (-1, mask)):
        found = None
        for index, reference in zip(indexes, references):
            nets = set(index.get(reference ^ flip, []))
            found = nets if found is None else found & nets
        for net in sorted(found or []):
            if net in exclude or net.startswith("const:"):
                continue
            found_all.append(((depth(net), polarity != 1, loads.get(net, 0), net), net, polarity))
    return [(net, polarity) for _, net, polarity in sorted(found_all)]


def logic_depth(simulator):
    """Levels of logic from a free source (register, port or macro pin) to a net."""
    memo = {}

    def depth(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            entry = simulator.driver.get(current)
            if current.startswith("const:") or current in simulator.sources or entry is None or entry[0] == "flop":
                memo[current] = 0
                stack.pop()
                continue
            _, name, pin = entry
            cell, pins = simulator.netlist.instances[name]
            inputs = [pins[token] for token in simulator._inputs(cell, pin) if pins.get(token)]
            missing = [item for item in inputs if item not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[current] = 1 + max([memo[item] for item in inputs] or [0])
            stack.pop()
        return memo[net]
    return depth


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    release_path, patched_path, out = sys.argv[1], sys.argv[2], pathlib.Path(sys.argv[3])
    out.mkdir(parents=True, exist_ok=True)

    libraries = [path for path in sorted(glob.glob(f"{KIT}/lib/NLDM/asap7sc7p5t_*_[LSR]*VT_TT_nldm_2*.lib*"))
                 if "SRAM" not in path]
    libraries += [f"{KIT}/lib/NLDM/fakeregfile_128x64.lib", os.environ["ECO_PC_LIB"]]
    library = Library(libraries)
    release = Netlist(release_path, library)
    patched = Netlist(patched_path, library)
    release_simulator = Simulator(release, WIDTH)
    flops = release_simulator.flops()
    loads = load_counts(release)
    log(f"release: {len(release.instances)} instances, {len(flops)} registers; "
        f"patched RTL: {len(patched.instances)} instances")

    # Passes: general, near saturation, and increments (no access, low counter bits clear)
    passes = {mode: make_sources(flops, 20261223, mode) for mode in ("general", "near", "step")}
    nets = sorted(set(net for _, pins in release.instances.values() for net in pins.values()
                      if not net.startswith("const:")))
    indexes = {}
    simulators = {}
    for mode, sources in passes.items():
        simulators[mode] = Simulator(release, WIDTH).run(sources)
        indexes[mode] = signature_index(simulators[mode], nets)

    def reference(function):
        return {mode: function(sources) & ((1 << WIDTH) - 1) for mode, sources in passes.items()}

    depth = logic_depth(release_simulator)
    proof_dir = out / "proofs"
    proof_dir.mkdir(exist_ok=True)

    def proved_equal(name, net, polarity, reference_cone, allowed=None):
        """Proves net (with polarity) equal to reference_cone(variables) for every input."""
        variables = {}
        cone = Cone(release_simulator, "c", variables, FIXED)
        wire = cone.wire(net)
        cones, right = reference_cone(variables)
        if allowed is not None and not cone.sources <= allowed:
            return False, "depends on " + ", ".join(sorted(cone.sources - allowed)[:4])
        goal = f"{wire} == ({right})" if polarity == 1 else f"{wire} == ~({right})"
        ok, _ = prove([cone] + cones, [goal], variables, proof_dir / f"{name}.v")
        return ok, "proved" if ok else "differs"

    def expression_cone(verilog):
        """A reference written as a Verilog expression over free sources."""
        def make(variables):
            cone = Cone(release_simulator, "r", variables, FIXED)
            return [cone], verilog(cone._source)
        return make

    def search(name, function, verilog, modes=("general", "near", "step"), exclude=(), max_levels=MAX_LEVELS):
        values = reference(function)
        tried = 0
        for net, polarity in candidates([indexes[mode] for mode in modes], [values[mode] for mode in modes],
                                        loads, depth, exclude):
            if tried == PROOF_TRIES:
                break
            tried += 1
            if depth(net) > max_levels:
                log(f"  {name}: {net} agrees in simulation but lies {depth(net)} levels deep: not used")
                break
            ok, why = proved_equal(name, net, polarity, expression_cone(verilog))
            if ok:
                log(f"  {name}: {net} ({'true' if polarity == 1 else 'inverted'}, {loads.get(net, 0)} loads, "
                    f"{depth(net)} levels; equal by proof)")
                return net, polarity
            log(f"  {name}: {net} agrees in simulation but {why} by proof: not used")
        log(f"  {name}: not in the release")
        return None, None

    address = [flop_named(flops, f"u_config_port.access_address[{bit}]") for bit in range(10)]
    valid = flop_named(flops, "u_config_port.access_valid")
    write = flop_named(flops, "u_config_port.access_write")
    data8 = flop_named(flops, "u_config_port.access_data[8]")
    reset = flop_named(flops, "u_core_reset_sync.reset_n_out")

    def address_is(sources, value):
        result = (1 << WIDTH) - 1
        for bit, name in enumerate(address):
            bits = state(sources, name)
            result &= bits if value >> bit & 1 else ~bits
        return result

    def address_is_v(v, value):
        return " & ".join(v(f"flop:{name}") if value >> bit & 1 else f"~{v(f'flop:{name}')}"
                          for bit, name in enumerate(address))

    # Existing nets
    log("nets of the release used by the patch:")
    inputs = {}

    # ECO1_FORCE="name=net:polarity,..." takes a net without search or proof: a bad input for the
    # planner's own test (tests/cases/eco1_plan), which the final proof must then reject
    forced = {}
    for item in filter(None, os.environ.get("ECO1_FORCE", "").split(",")):
        name, value = item.split("=")
        net, polarity = value.rsplit(":", 1)
        forced[name] = (net, int(polarity))

    def use(name, function, verilog, **options):
        if name in forced:
            net, polarity = forced[name]
            log(f"  {name}: {net} (forced by ECO1_FORCE, not proved)")
        else:
            net, polarity = search(name, function, verilog, **options)
        if net:
            inputs[name] = (net, polarity)
        return net

    def register_output(name, flop):
        qn = release.instances[flop][1]["QN"]
        inputs[name] = (qn, -1)

    use("reset", lambda s: state(s, reset), lambda v: v(f"flop:{reset}"))
    use("read", lambda s: ~state(s, write), lambda v: f"~{v(f'flop:{write}')}")
    derived = {}
    for name, value in (("info", ADDRESS_INFO), ("status", ADDRESS_IRQ_STATUS), ("enable", ADDRESS_IRQ_ENABLE)):
        if not use(f"at_{name}", lambda s, value=value: address_is(s, value),
                   lambda v, value=value: address_is_v(v, value)):
            derived[f"at_{name}"] = f"(address == 10'h{value:03x})"

    if not use("clear_status", lambda s: state(s, valid) & state(s, write) & address_is(s, ADDRESS_IRQ_STATUS),
               lambda v: f"{v(f'flop:{valid}')} & {v(f'flop:{write}')} & {address_is_v(v, ADDRESS_IRQ_STATUS)}"):
        derived["clear_status"] = f"valid & write & (address == 10'h{ADDRESS_IRQ_STATUS:03x})"
    register_output("data8", data8)

    counter_fanout = set()
    for _, prefix, _ in counters():
        for bit in range(16):
            counter_fanout.add(release.instances[flop_named(flops, f"{prefix}[{bit}]")][1]["QN"])
    counter_fanout.add(release.instances[valid][1]["QN"])
    counter_fanout = fanout_nets(release, release_simulator, counter_fanout)
    barred = {f"flop:{name}" for name in address + [valid, write, reset]}
    for _, prefix, _ in counters():
        barred |= {f"flop:{flop_named(flops, f'{prefix}[{bit}]')}" for bit in range(16)}
    increment_sources = set(release_simulator.sources.values()) | {f"flop:{name}" for name in flops}
    increment_sources -= barred

    for counter, prefix, register in counters():
        for bit in range(16):
            register_output(f"{counter}_count{bit}", flop_named(flops, f"{prefix}[{bit}]"))
        clear = use(f"{counter}_clear", lambda s, register=register:
                    state(s, valid) & state(s, write) & address_is(s, register),
                    lambda v, register=register:
                    f"{v(f'flop:{valid}')} & {v(f'flop:{write}')} & {address_is_v(v, register)}")
        if not clear:
            derived[f"{counter}_clear"] = f"valid & write & (address == 10'h{register:03x})"
        # The increment, read at the D inputs of the low count bits while no access is made and
        # the low bits are 0, from a net outside the counters' fan-out
        # A candidate is proved equal to that D input with the access off, the reset released and
        # bits 0 to 3 and 15 of the count at 0, and may not read the address, access or counters.
        widths = 3 if counter == "tag" else 1
        conditions = dict(FIXED)
        conditions[f"flop:{valid}"] = 0
        conditions[f"flop:{reset}"] = 1
        for bit in (0, 1, 2, 3, 15):
            conditions[f"flop:{flop_named(flops, f'{prefix}[{bit}]')}"] = 0
        for bit in range(widths):
            d_net = release.instances[flop_named(flops, f"{prefix}[{bit}]")][1]["D"]
            values = simulators["step"].net(d_net)

            def d_cone(variables, d_net=d_net):
                cone = Cone(release_simulator, "d", variables, conditions)
                return [cone], cone.wire(d_net)
            chosen = None
            tried = 0
            for net, polarity in candidates([indexes["step"]], [values], loads, depth, exclude=counter_fanout):
                if tried == PROOF_TRIES:
                    break
                tried += 1
                ok, why = proved_equal(f"{counter}_increment{bit}", net, polarity, d_cone, allowed=increment_sources)
                if ok:
                    chosen = (net, polarity)
                    break
                log(f"  {counter}_increment{bit}: {net} agrees in simulation but {why}: not used")
            if not chosen:
                raise SystemExit(f"eco1_plan: no net of the release carries the increment of {counter}")
            net, polarity = chosen
            inputs[f"{counter}_increment{bit}"] = (net, polarity)
            log(f"  {counter}_increment{bit}: {net} ({'true' if polarity == 1 else 'inverted'}, "
                f"{depth(net)} levels; equal by proof)")

    for name, flop in (("irq", "u_status_registers.irq"), ("rdata8", "u_config_port.cfg_rdata[8]"),
                       ("rdata9", "u_config_port.cfg_rdata[9]")):
        inputs[f"{name}_before"] = (release.instances[flop_named(flops, flop)][1]["D"], 1)
        log(f"  {name}_before: D of {flop_named(flops, flop)}")
    if derived:
        for bit, name in enumerate(address):
            register_output(f"address{bit}", name)
        register_output("valid", valid)
        register_output("write", write)

    # Patch module
    lines = ["// ECO 1 patch logic, written by scripts/eco1_plan.py", "`default_nettype none", "module eco1_patch ("]
    ports = []
    for name, (_, polarity) in sorted(inputs.items()):
        ports.append(f"  input  logic {name}{'_n' if polarity == -1 else ''}")
    for name in ("status_next", "enable_next", "irq_next", "rdata8_next", "rdata9_next"):
        ports.append(f"  output logic {name}")
    ports.append("  input  logic status_n")
    ports.append("  input  logic enable_n")
    lines.append(",\n".join(ports))
    lines.append(");")
    for name, (_, polarity) in sorted(inputs.items()):
        if polarity == -1:
            lines.append(f"  wire {name} = ~{name}_n;")
    lines.append("  wire status = ~status_n;")
    lines.append("  wire enable = ~enable_n;")
    if derived:
        lines.append("  wire [9:0] address = {" + ", ".join(f"address{bit}" for bit in range(9, -1, -1)) + "};")
        for name, expression in derived.items():
            lines.append(f"  wire {name} = {expression};")
    terms = []
    for counter, _, _ in counters():
        count = "{" + ", ".join(f"{counter}_count{bit}" for bit in range(15, -1, -1)) + "}"
        lines.append(f"  wire [15:0] {counter}_count = {count};")
        if counter == "tag":
            lines.append("  wire [2:0] tag_increment = {tag_increment2, tag_increment1, tag_increment0};")
            lines.append("  wire tag_full = ~tag_clear & (&tag_count[15:3]) & "
                         "(({1'b0, tag_count[2:0]} + {1'b0, tag_increment}) >= 4'd7) & (tag_count != 16'hffff);")
        else:
            lines.append(f"  wire {counter}_full = ~{counter}_clear & {counter}_increment0 & "
                         f"({counter}_count == 16'hfffe);")
        terms.append(f"{counter}_full")
    lines.append("  wire saturated = " + " | ".join(terms) + ";")
    lines.append("  assign status_next = reset & ((status & ~(clear_status & data8)) | saturated);")
    lines.append("  assign enable_next = reset & data8;")
    lines.append("  assign irq_next = irq_before | (reset & status & enable);")
    lines.append("  assign rdata8_next = (rdata8_before & ~at_info) | "
                 "(reset & read & ((at_status & status) | (at_enable & enable)));")
    lines.append("  assign rdata9_next = rdata9_before | (reset & read & at_info);")
    lines.append("endmodule")
    (out / "patch_source.v").write_text("\n".join(lines) + "\n")

    # Mapping onto the release's cells (LVT, slow corner, as synthesis)
    slow = sorted(glob.glob(f"{KIT}/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*"))
    liberty_options = " ".join(f"-liberty {path}" for path in slow)
    dont_use = " ".join(f"-dont_use {pattern}" for pattern in DONT_USE)
    script = (f"read_verilog -sv {out / 'patch_source.v'}; synth -flatten -top eco1_patch; "
              f"abc -D {ABC_DELAY_PS} {liberty_options} {dont_use}; opt_clean -purge; "
              f"write_verilog -noattr -noexpr {out / 'patch_mapped.v'}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    (out / "yosys.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise SystemExit(f"eco1_plan: yosys failed, see {out / 'yosys.log'}")
    mapped = (out / "patch_mapped.v").read_text()

    # Cells of the mapped patch, with nets named in the database
    port_net = {}
    for name, (net, polarity) in inputs.items():
        port_net[f"{name}{'_n' if polarity == -1 else ''}"] = net
    port_net["status_n"] = "eco1_status_qn"
    port_net["enable_n"] = "eco1_enable_qn"
    outputs = {"status_next": "eco1_status_d", "enable_next": "eco1_enable_d", "irq_next": "eco1_irq_d",
               "rdata8_next": "eco1_rdata8_d", "rdata9_next": "eco1_rdata9_d"}
    port_net.update(outputs)
    aliases = dict(re.findall(r"assign\s+(\S+)\s*=\s*(\S+);", mapped))
    cells = []
    for match in re.finditer(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\((.*?)\);", mapped, re.S | re.M):
        master, _, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^)]*)\)", connections):
            net = net.strip()
            if net in port_net:
                pins[pin] = port_net[net]
            else:
                pins[pin] = "eco1_n" + re.sub(r"\W", "", net)
        cells.append({"name": f"eco1_{len(cells)}", "master": master, "pins": pins})
    for target, source in aliases.items():
        if target in outputs:
            raise SystemExit(f"eco1_plan: output {target} is a plain copy of {source}; not handled")

    # New registers: scan flops, as every top register
    cells.append({"name": NEW_STATUS, "master": "SDFHx1_ASAP7_75t_L",
                  "pins": {"D": "eco1_status_d", "QN": "eco1_status_qn"}})
    cells.append({"name": NEW_ENABLE, "master": "SDFHx1_ASAP7_75t_L",
                  "pins": {"D": "eco1_enable_d", "QN": "eco1_enable_qn"}})
    rewired = {flop_named(flops, "u_status_registers.irq"): "eco1_irq_d",
               flop_named(flops, "u_config_port.cfg_rdata[8]"): "eco1_rdata8_d",
               flop_named(flops, "u_config_port.cfg_rdata[9]"): "eco1_rdata9_d"}

    # The patched netlist against the synthesized patched RTL
    for cell in cells:
        release.instances[cell["name"]] = (cell["master"], dict(cell["pins"]))
    for flop, net in rewired.items():
        release.instances[flop][1]["D"] = net
    patched_simulator = Simulator(patched, WIDTH)
    failures = 0
    compared = 0
    for mode, sources in passes.items():
        left = Simulator(release, WIDTH).run(sources)
        right = Simulator(patched, WIDTH).run(sources)
        points = []
        for name, (cell, pins) in patched.instances.items():
            entry = library.cells.get(cell)
            if entry is None:
                continue
            if entry["state"] is not None:
                points.append((name, "D"))
            elif cell in ("rdp_pc", "fakeregfile_128x64") or entry["latch"]:
                points.extend((name, pin) for pin in pins if library.direction(cell, pin) != "output")
        # Scan connections differ by design: the release's chains are stitched after synthesis
        points = [(name, pin) for name, pin in points if not pin.startswith("scan_")]
        mismatched = []
        for name, pin in points:
            if name not in release.instances or pin not in release.instances[name][1]:
                mismatched.append(f"{name}/{pin} missing")
                continue
            if left.net(release.instances[name][1][pin]) != right.net(patched.instances[name][1][pin]):
                mismatched.append(f"{name}/{pin}")
        for port, kind in patched.ports.items():
            if kind == "output" and not port.startswith("scan_"):
                for bit in patched.port_bits(port):
                    points.append((bit, "port"))
                    if left.net(bit) != right.net(bit):
                        mismatched.append(bit)
        compared += len(points)
        failures += len(mismatched)
        log(f"comparison, {mode} pass: {len(points)} points, {len(mismatched)} differ"
            + (": " + ", ".join(mismatched[:12]) if mismatched else ""))
    del patched_simulator

    # Proof: the next state of each register that the patch drives or adds equals the patched RTL's
    left_simulator = Simulator(release, WIDTH)
    right_simulator = Simulator(patched, WIDTH)
    for flop in sorted(list(rewired) + [NEW_STATUS, NEW_ENABLE]):
        variables = {}
        left = Cone(left_simulator, "l", variables, FIXED)
        right = Cone(right_simulator, "r", variables, FIXED)
        if flop not in patched.instances:
            failures += 1
            log(f"proof, {flop}: not in the patched RTL's netlist")
            continue
        goal = f"{left.wire(release.instances[flop][1]['D'])} == {right.wire(patched.instances[flop][1]['D'])}"
        ok, _ = prove([left, right], [goal], variables, proof_dir / f"next_{re.sub(r'[^A-Za-z0-9]+', '_', flop)}.v")
        log(f"proof, next state of {flop}: {'equal' if ok else 'DIFFERS'} ({len(variables)} free sources, "
            f"{len(left.assigns)} and {len(right.assigns)} gates)")
        failures += 0 if ok else 1

    area = 0.0
    for cell in cells:
        area += library_area(cell["master"])
    log(f"patch: {len(cells)} cells ({len(cells) - 2} gates and 2 registers), {area:.2f} um2 at synthesis")
    (out / "patch.json").write_text(json.dumps({"cells": cells, "rewired": rewired,
                                                "inputs": {name: net for name, (net, _) in inputs.items()},
                                                "area_um2": round(area, 3)}, indent=1) + "\n")
    (out / "plan.log").write_text("\n".join(log_lines) + "\n")
    # In the database an escaped name keeps its brackets behind a backslash, a port's bit does not
    tcl = ["# ECO 1 patch cells, written by scripts/eco1_plan.py", "set eco1_cells {"]
    for cell in cells:
        pins = " ".join(f"{pin} {{{release.db_names.get(net, net)}}}" for pin, net in sorted(cell["pins"].items()))
        tcl.append(f"  {{{{{db_name(cell['name'])}}} {cell['master']} {{{pins}}}}}")
    tcl.append("}")
    tcl.append("set eco1_rewired {")
    for flop, net in sorted(rewired.items()):
        tcl.append(f"  {{{{{db_name(flop)}}} {net}}}")
    tcl.append("}")
    (out / "patch.tcl").write_text("\n".join(tcl) + "\n")
    if failures:
        raise SystemExit(f"eco1_plan: FAIL, {failures} points differ from the patched RTL's netlist")
    print(f"eco1_plan: PASS, {compared} points agree with the patched RTL's netlist")


AREAS = {}


def library_area(master):
    if not AREAS:
        for path in glob.glob(f"{KIT}/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2*.lib*"):
            opener = __import__("gzip").open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            for name, area in re.findall(r"cell\s*\(\s*(\w+)\s*\)\s*\{\s*area\s*:\s*([\d.]+)", text):
                AREAS[name] = float(area)
    return AREAS.get(master, 0.0)


if __name__ == "__main__":
    main()
