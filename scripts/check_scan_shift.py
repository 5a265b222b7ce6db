#!/usr/bin/env python3
"""Scan shift simulation through every chain of a placed partition or top."""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "scanshift")
DESIGNS = {
    "rdp_pc": {"floorplan": ["check_floorplan.py", "rdp_pc"], "chains": 8, "memories": []},
    "rdp_top": {"floorplan": ["check_floorplan_top.py"], "chains": 44,
                "memories": ["tb/models/fakeregfile_128x64.sv"]},
}

failures = []


def fail(reason):
    print(f"scan shift: {reason}")
    print("SCAN-SHIFT FAIL")
    sys.exit(1)


def run(command, log, timeout, env=None):
    started = time.time()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env, cwd=ROOT)
    except subprocess.TimeoutExpired:
        fail(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log}")
    return result.returncode, time.time() - started


def structure(database, work):
    """Writes the netlist and reads each chain's flops, parity and partitions from the database."""
    netlist = os.path.join(work, f"{os.path.basename(work)}.v")
    chains = os.path.join(work, "chains.txt")
    env = dict(os.environ, DATABASE=database, NETLIST=netlist, CHAINS=chains)
    code, _ = run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "4",
                   os.path.join(BENCH, "write_netlist.tcl")], os.path.join(work, "netlist.log"), 300, env)
    if code != 0 or not os.path.isfile(chains):
        fail(f"netlist not written, see {work}/netlist.log")
    expected = {}
    for line in open(chains):
        if line.startswith("collision"):
            print(f"netlist: {os.path.basename(database)} {line.strip()}")
            failures.append(line.split()[1])
            continue
        match = re.match(r"chain (\d+) flops (\d+) (?:parity (\d) partitions ?(.*)|broken (.*))$", line.strip())
        if not match:
            fail(f"unparsed line in {chains}: {line.strip()}")
        partitions = match.group(4).split() if match.group(4) else []
        expected[int(match.group(1))] = (int(match.group(2)), match.group(3), match.group(5), partitions)
    if not expected:
        fail(f"no scan_in ports in {database}")
    return netlist, expected


def floorplan_counts(script, database, work):
    """Flop counts printed by the floorplan check, which fails on a broken chain but still counts it."""
    log = os.path.join(work, "floorplan.log")
    run([sys.executable, os.path.join(ROOT, "scripts", script[0])] + script[1:] + [database], log, 600)
    counted = {}
    for line in open(log):
        match = re.match(r"(?:pass|FAIL)\s+chain (\d+): (\d+) flops", line)
        if match:
            counted[int(match.group(1))] = int(match.group(2))
    return counted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", choices=sorted(DESIGNS))
    parser.add_argument("database")
    parser.add_argument("--work", help="build folder (default build/scanshift/DESIGN)")
    parser.add_argument("--partition", help="placed rdp_pc database, for rdp_top")
    arguments = parser.parse_args()
    design = arguments.design
    database = os.path.abspath(arguments.database)
    work = os.path.abspath(arguments.work or os.path.join(ROOT, "build", "scanshift", design))
    os.makedirs(work, exist_ok=True)

    # Tools, database and kit models
    for tool in ("openroad", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"no {tool} on the path")
    if not os.path.isfile(database):
        fail(f"no database {database}")
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", "stdcell")
    models = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*.v")))
    empty = os.path.join(kit, "empty.v")
    if len(models) < 5 or not os.path.isfile(empty):
        fail(f"no ASAP7 cell models in {kit}")

    # Netlist and chain structure from each database
    netlist, expected = structure(database, work)
    netlists = [netlist]
    counted = floorplan_counts(DESIGNS[design]["floorplan"], database, work)
    if design == "rdp_top":
        if not arguments.partition:
            fail("rdp_top needs --partition with the placed rdp_pc database")
        partition_work = os.path.join(work, "rdp_pc")
        os.makedirs(partition_work, exist_ok=True)
        partition = os.path.abspath(arguments.partition)
        if not os.path.isfile(partition):
            fail(f"no database {partition}")
        partition_netlist, inside = structure(partition, partition_work)
        netlists.append(partition_netlist)
        inside_counted = floorplan_counts(DESIGNS["rdp_pc"]["floorplan"], partition, partition_work)
        for chain, (flops, parity, broken, partitions) in list(expected.items()):
            count = counted.get(chain, 0 if partitions else None)
            for item in partitions:
                index = int(item.split(":")[1])
                inner = inside.get(index, (0, None, "no such partition chain", []))
                flops += inner[0]
                parity = None if parity is None or inner[1] is None else str(int(parity) ^ int(inner[1]))
                broken = broken or inner[2]
                count = None if count is None or index not in inside_counted else count + inside_counted[index]
            expected[chain] = (flops, parity, broken, partitions)
            counted[chain] = count

    # The kit ships only RVT models, and every threshold has the same function, so LVT and SLVT
    # masters are read as their RVT twins. Scan flops go through the bench's delayed wrapper.
    simulated = []
    for source in netlists:
        text = open(source).read()
        text = re.sub(r"\bSDFHx(\d)_ASAP7_75t_(?:R|L|SL) ", r"scan_flop #(.DRIVE(\1)) ", text)
        text = re.sub(r"\b(\w+?)_ASAP7_75t_(?:L|SL)\b", r"\1_ASAP7_75t_R", text)
        simulated.append(os.path.splitext(source)[0] + ".sim.v")
        open(simulated[-1], "w").write(text)

    # Compile and shift
    binary = os.path.join(work, "scan_shift.vvp")
    memories = [os.path.join(ROOT, m) for m in DESIGNS[design]["memories"]]
    code, _ = run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb",
                   f"-Pscan_shift_tb.CHAINS={DESIGNS[design]['chains']}",
                   os.path.join(BENCH, "scan_shift_tb.sv"), os.path.join(BENCH, f"{design}_dut.sv"),
                   os.path.join(BENCH, "scan_flop.sv")] + simulated + memories + models + [empty],
                  os.path.join(work, "compile.log"), 600)
    if code != 0:
        fail(f"compile failed, see {work}/compile.log")
    simulation_log = os.path.join(work, "simulation.log")
    code, seconds = run(["vvp", "-n", binary], simulation_log, 3600)
    lines = open(simulation_log).read().splitlines()
    if code != 0 or "scan_shift_tb: done" not in lines:
        fail(f"simulation did not finish, see {simulation_log}")
    measured = {}
    for line in lines:
        match = re.match(r"chain (\d+) length (\d+) polarity (\d) compared (\d+) wrong (\d+)$", line)
        if match:
            measured[int(match.group(1))] = tuple(int(g) for g in match.group(2, 3, 4, 5))
            continue
        match = re.match(r"chain (\d+) length none unknown (\d+) of (\d+)$", line)
        if match:
            measured[int(match.group(1))] = (None, int(match.group(2)), int(match.group(3)))

    # One line per chain
    for chain in sorted(set(expected) | set(measured)):
        flops, parity, broken, _ = expected.get(chain, (None, None, "no scan_in port", []))
        count = counted.get(chain)
        result = measured.get(chain)
        if result is None:
            detail = "not simulated"
            ok = False
        elif result[0] is None:
            detail = f"no length found, {result[1]} of {result[2]} outputs unknown"
            ok = False
        else:
            length, polarity, compared, wrong = result
            detail = (f"length {length} (check_floorplan {count if count is not None else 'none'},"
                      f" netlist {flops}), polarity {polarity}"
                      f" (netlist {parity if parity is not None else 'none'}), {compared} bits, {wrong} wrong")
            ok = (length == count == flops and parity is not None and polarity == int(parity)
                  and compared > length and wrong == 0)
        if broken:
            detail += f", netlist: {broken}"
        print(f"{'pass' if ok else 'FAIL'}  chain {chain}: {detail}")
        if not ok:
            failures.append(f"chain {chain}")

    print(f"scan shift: {len(measured)} chains simulated in {seconds:.0f} s, logs in {work}")
    print("SCAN-SHIFT FAIL" if failures else "SCAN-SHIFT PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
