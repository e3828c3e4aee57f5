#!/usr/bin/env python3
"""Scan chain trace and shift simulation of the netlists of both levels."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, read_netlist  # noqa: E402

BUILD = os.environ.get("SCAN_BUILD", "build/scansim")
THREADS = 3
LEVELS = ("correlator", "sawyer_ps")
CHAINS = {"correlator": 5, "sawyer_ps": 23}
OWN_CHAINS = {"correlator": range(5), "sawyer_ps": range(20, 23)}
NETLIST_VARIABLE = {"correlator": "CORRELATOR_NETLIST", "sawyer_ps": "TOP_NETLIST"}
CELL_LIBRARY = "sg13g2_stdcell_typ_1p20V_25C.lib"

SCAN_FLOP = re.compile(r"sg13g2_sdf")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
LATCH = re.compile(r"sg13g2_dl[lh]r?q?_1$")


class ScanError(Exception):
    pass


def fail(message):
    print(f"SCAN FAIL {message}", flush=True)
    sys.exit(1)


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-20:]
        sys.stdout.write("".join(tail))
        fail(f"{command[0]} stopped with status {result.returncode}, see {log}")


def tool(name):
    if shutil.which(name) is None:
        fail(f"no {name} on PATH")


def environment(name):
    value = os.environ.get(name)
    if not value:
        fail(f"{name} is not set")
    return value


# Netlist of a level: given, final, or written from the placed database
def netlist_of(level):
    given = os.environ.get(NETLIST_VARIABLE[level])
    if given:
        if not os.path.isfile(given):
            fail(f"{NETLIST_VARIABLE[level]}={given} does not exist")
        return given
    final = f"build/{level}/final.v"
    if os.path.isfile(final):
        return final
    database = f"build/{level}/place.odb"
    if not os.path.isfile(database):
        fail(f"neither {final} nor {database} exists")
    written = f"{BUILD}/{level}_place.v"
    if not os.path.isfile(written) or os.path.getmtime(written) < os.path.getmtime(database):
        tool("openroad")
        script = f"{BUILD}/write_{level}.tcl"
        with open(script, "w") as handle:
            handle.write(f"read_db {database}\nwrite_verilog {written}.tmp\n")
        run(["openroad", "-exit", "-no_init", "-threads", str(THREADS), script], f"{BUILD}/write_{level}.log")
        os.replace(f"{written}.tmp", written)
    return written


# Cell models from Liberty, clock gates from tb/
def cell_models():
    library = os.path.join(environment("FLOW_HOME"), "platforms/ihp-sg13g2/lib", CELL_LIBRARY)
    if not os.path.isfile(library):
        fail(f"no {library}")
    models = f"{BUILD}/cells.v"
    if not os.path.isfile(models) or os.path.getmtime(models) < os.path.getmtime(library):
        tool("yosys")
        run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {library}; write_verilog -noattr {models}.tmp"],
            f"{BUILD}/cells.log")
        os.replace(f"{models}.tmp", models)
    return [models, "tb/clock_gate_cells.v"]


def sram_models(cells):
    folder = os.path.join(environment("PDK_ROOT"), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    files = []
    for cell in sorted(cells):
        files.append(os.path.join(folder, f"{cell}.v"))
        core = "RM_IHPSG13_1P_core_behavioral_bm_bist.v" if "_1P_" in cell else "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        files.append(os.path.join(folder, core))
    for path in files:
        if not os.path.isfile(path):
            fail(f"no SRAM model {path}")
    return list(dict.fromkeys(files))


def modules_in(path):
    with open(path) as handle:
        return set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))


class Design:
    """Netlist modules with their connections, for tracing."""

    def __init__(self, modules):
        self.modules = modules
        self.nets = {}
        for name, module in modules.items():
            self.nets[name] = module.connections()

    def loads(self, module, net):
        find, loads = self.nets[module]
        return loads.get(find(net), [])

    def canonical(self, module, net):
        return self.nets[module][0](net)


def output_bits(design, module_name, port):
    module = design.modules[module_name]
    return {design.canonical(module_name, bit): index
            for index, bit in enumerate(reversed(module.port_bits(port)))}


# Next elements of a chain from one net, through buffers and inverters
def next_hops(design, module_name, net, parity, scan_out):
    module = design.modules[module_name]
    hops = []
    stack = [(net, parity)]
    seen = set()
    while stack:
        net, parity = stack.pop()
        canonical = design.canonical(module_name, net)
        if canonical in seen:
            continue
        seen.add(canonical)
        if canonical in scan_out:
            hops.append(("out", scan_out[canonical], parity))
        for inst, pin, index in design.loads(module_name, net):
            if SCAN_FLOP.match(inst.cell) and pin == "SCD":
                hops.append(("flop", inst, parity))
            elif LATCH.match(inst.cell) and pin == "D":
                hops.append(("latch", inst, parity))
            elif BUFFER.match(inst.cell) and pin == "A":
                stack += [(bit, parity) for bit in inst.pins.get("X", [])]
            elif INVERTER.match(inst.cell) and pin == "A":
                stack += [(bit, parity ^ 1) for bit in inst.pins.get("Y", [])]
            elif inst.cell in design.modules and pin == "scan_in":
                width = len(design.modules[inst.cell].port_bits("scan_in"))
                hops.append(("partition", inst, width - 1 - index, parity))
    return hops


def flop_outputs(inst, parity):
    return [(bit, parity) for bit in inst.pins.get("Q", [])] + [(bit, parity ^ 1) for bit in inst.pins.get("Q_N", [])]


# One chain from a scan_in bit to the scan_out bit it reaches
def trace(design, module_name, chain, path, memo, on_chain):
    module = design.modules[module_name]
    scan_out = output_bits(design, module_name, "scan_out")
    starts = module.port_bits("scan_in")
    name = f"{path}chain {chain}"
    if chain >= len(starts):
        raise ScanError(f"{name}: no scan_in[{chain}]")
    sources = [(starts[len(starts) - 1 - chain], 0)]
    flops = 0
    latches = 0
    while True:
        hops = []
        for net, parity in sources:
            hops += next_hops(design, module_name, net, parity, scan_out)
        last = f"after {flops} flops" if flops else "at its scan_in"
        if not hops:
            raise ScanError(f"{name} breaks {last}: no SCD, latch or scan_out follows")
        if len(hops) > 1:
            names = ", ".join(hop[1].name if hop[0] != "out" else f"scan_out[{hop[1]}]" for hop in hops[:4])
            raise ScanError(f"{name} forks {last}: {names}")
        hop = hops[0]
        kind = hop[0]
        if kind == "out":
            if hop[1] != chain:
                raise ScanError(f"{name} ends at scan_out[{hop[1]}]")
            return flops, latches, hop[2]
        inst = hop[1]
        if kind == "partition":
            partition_chain = hop[2]
            if inst.cell not in memo or partition_chain not in memo[inst.cell]:
                memo.setdefault(inst.cell, {})
                inner = set()
                memo[inst.cell][partition_chain] = (trace(design, inst.cell, partition_chain, f"{inst.cell} ", memo, inner), inner)
            (inner_flops, inner_latches, inner_parity), inner = memo[inst.cell][partition_chain]
            for flop in inner:
                on_chain.add(f"{inst.name}/{flop}")
            flops += inner_flops
            latches += inner_latches
            width = len(design.modules[inst.cell].port_bits("scan_out"))
            nets = inst.pins.get("scan_out", [])
            if len(nets) != width or nets[width - 1 - partition_chain] is None:
                raise ScanError(f"{name}: {inst.name}.scan_out[{partition_chain}] is unconnected")
            sources = [(nets[width - 1 - partition_chain], hop[3] ^ inner_parity)]
            continue
        if inst.name in on_chain:
            raise ScanError(f"{name} meets {inst.name} a second time")
        on_chain.add(inst.name)
        if kind == "flop":
            flops += 1
            sources = flop_outputs(inst, hop[2])
        else:
            latches += 1
            sources = [(bit, hop[2]) for bit in inst.pins.get("Q", [])]
            sources += [(bit, hop[2] ^ 1) for bit in inst.pins.get("Q_N", [])]


def scan_flops(design, module_name, prefix=""):
    found = set()
    for inst in design.modules[module_name].instances.values():
        if SCAN_FLOP.match(inst.cell):
            found.add(prefix + inst.name)
        elif inst.cell in design.modules:
            found |= scan_flops(design, inst.cell, f"{prefix}{inst.name}/")
    return found


def trace_level(design, level):
    chains = []
    on_chain = set()
    memo = {}
    for chain in range(CHAINS[level]):
        flops, latches, parity = trace(design, level, chain, "", memo, on_chain)
        if flops == 0:
            raise ScanError(f"chain {chain} has no flops")
        chains.append((flops, latches, parity))
    missing = scan_flops(design, level) - on_chain
    if missing:
        raise ScanError(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    return chains


# Netlist copy with one planted fault on the given flop
def plant_fault(path, text, inst, fault, copy):
    statement = text[inst.start:inst.end]
    pin = "SCD" if fault == "cut" else "SCE"
    replacement = "" if fault == "cut" else "1'b0"
    changed, count = re.subn(r"\.%s\s*\([^()]*\)" % pin, f".{pin}({replacement})", statement)
    if count != 1:
        fail(f"cannot plant {fault} on {inst.name} in {path}")
    with open(copy, "w") as handle:
        handle.write(text[:inst.start] + changed + text[inst.end:])
    print(f"fault {fault}: {pin} of {inst.name} in {copy}")


def victim(design, level):
    """Flop 100 of the level's first own chain."""
    module = design.modules[level]
    chain = OWN_CHAINS[level][0]
    scan_out = output_bits(design, level, "scan_out")
    starts = module.port_bits("scan_in")
    sources = [(starts[len(starts) - 1 - chain], 0)]
    for _ in range(100):
        hops = []
        for net, parity in sources:
            hops += next_hops(design, level, net, parity, scan_out)
        if len(hops) != 1 or hops[0][0] != "flop":
            fail(f"chain {chain} of {level} is too short for a planted fault")
        sources = flop_outputs(hops[0][1], hops[0][2])
    return hops[0][1]


def simulate(level, netlists, cells, chain_file, folder):
    tool("verilator")
    # The DFG optimizer takes more than half of Verilator's conversion of the
    # top (100 of 180 s) and gains nothing for a run of under a second.
    command = ["verilator", "--binary", "--timing", "-fno-dfg", "-j", str(THREADS), "--threads", "1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps", "-DFUNCTIONAL",
               "--top-module", "scan_shift_tb", "-Mdir", f"{folder}/obj", "-o", "scan_shift"]
    if level == "sawyer_ps":
        command.append("-DTOP_LEVEL")
    command += ["tb/scan_shift_tb.v"] + cell_models() + sram_models(cells) + netlists

    # Verilator skips the build when no source has changed.
    start = time.time()
    run(command, f"{folder}/build.log")
    built = time.time() - start
    log = f"{folder}/shift.log"
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run([f"{folder}/obj/scan_shift", f"+chains={chain_file}"],
                                stdout=handle, stderr=subprocess.STDOUT)
    ran = time.time() - start
    with open(log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith("SCAN FAIL"):
            print(line)
    passed = [line for line in lines if line.startswith("SCAN PASS")]
    if result.returncode != 0 or not passed or any(line.startswith("SCAN FAIL") for line in lines):
        fail(f"{level} shift simulation, see {log}")
    print(f"{level}: {passed[0][len('SCAN PASS '):]}, built in {built:.0f} s, ran in {ran:.1f} s")


def check_level(level, fault):
    folder = f"{BUILD}/{level}" + (f"_{fault}" if fault else "")
    os.makedirs(folder, exist_ok=True)
    paths = [netlist_of(level)]
    if level == "sawyer_ps":
        paths.append(netlist_of("correlator"))

    start = time.time()
    modules = {}
    texts = {}
    try:
        for path in paths:
            found, texts[path] = read_netlist(path)
            modules.update(found)
    except (NetlistError, OSError) as error:
        fail(str(error))
    if level not in modules:
        fail(f"no module {level} in {paths[0]}")
    if level == "sawyer_ps" and "correlator" not in modules:
        fail(f"no module correlator in {paths[1]}")
    design = Design(modules)

    if fault:
        inst = victim(design, level)
        copy = f"{folder}/{os.path.basename(paths[0])}"
        plant_fault(paths[0], texts[paths[0]], inst, fault, copy)
        paths[0] = copy
        try:
            modules.update(read_netlist(copy)[0])
        except NetlistError as error:
            fail(str(error))
        design = Design(modules)

    # Every cell needs a model
    cells = {inst.cell for module in modules.values() for inst in module.instances.values()}
    srams = {cell for cell in cells if cell.startswith("RM_IHPSG13_")}
    known = set(modules) | srams
    for path in cell_models():
        known |= modules_in(path)
    unknown = sorted(cells - known)
    if unknown:
        fail(f"no simulation model for {', '.join(unknown[:5])}")

    try:
        chains = trace_level(design, level)
    except ScanError as error:
        fail(f"{level} {error}")
    print(f"{level}: {len(chains)} chains traced in {time.time() - start:.0f} s from {', '.join(paths)}")
    chain_file = f"{folder}/chains.hex"
    with open(chain_file, "w") as handle:
        handle.write("// written by scripts/scan_shift.py: inversion in bit 31, length below\n")
        for chain, (flops, latches, parity) in enumerate(chains):
            handle.write(f"{(parity << 31) | flops:08x}\n")
            print(f"  chain {chain:2d}: {flops:5d} flops, {latches} latches{', inverting' if parity else ''}")

    simulate(level, paths, srams, chain_file, folder)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="*", metavar="LEVEL", help="correlator, sawyer_ps or both (default)")
    parser.add_argument("--fault", choices=("cut", "sce"),
                        help="plant a fault on flop 100 of the first own chain: its SCD cut, or its SCE tied low")
    args = parser.parse_args()
    os.makedirs(BUILD, exist_ok=True)
    for level in args.levels or LEVELS:
        if level not in LEVELS:
            fail(f"no level {level}")
        check_level(level, args.fault)
    print("SCAN PASS")


if __name__ == "__main__":
    main()
