#!/usr/bin/env python3

import argparse
import os
import subprocess

import netlist as verilog
import rtlsim
from checklib import (FLOW_HOME, ROOT, SCRIPTS, Check, CheckError, library_files, pick_database,
                      results_folder, run_openroad, tool_records, work_folder)

CHAINS = 8
BALANCE_FLOPS = 1           # the stitcher cuts the ordered flops into runs of equal length
STAGES = ["6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb"]
PERIOD_NS = 10              # shift runs at 100 MHz
MARGIN = 16                 # cycles added to each pattern segment beyond the longest chain
SCAN_FLOP = "SDFH"
SPARE = "spare_"            # spare flops stay off the chains
LOCKUP = "DLL"
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV",)

# CHAIN TRACE

def loads(design, net):
    return design.loads.get(design.net(net), [])


def follow(design, net):
    queue = [(design.net(net), 0)]
    seen = set()
    found = []
    outputs = set()
    while queue:
        current, inversions = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in design.scan_outputs:
            outputs.add((design.scan_outputs[current], inversions))
        for name, pin in loads(design, current):
            cell, pins = design.instances[name]
            if cell.startswith(SCAN_FLOP) and pin == "SI":
                found.append((name, "QN", inversions + 1))
            elif cell.startswith(LOCKUP) and pin == "D":
                found.append((name, "Q", inversions))
            elif cell.startswith(BUFFERS + INVERTERS) and pin == "A" and pins.get("Y"):
                queue.append((design.net(pins["Y"]), inversions + (1 if cell.startswith(INVERTERS) else 0)))
    unique = {}
    for name, output, step in found:
        unique.setdefault(name, (name, output, step))
    return list(unique.values()), outputs


def trace(design, chain):
    net = f"scan_in[{chain}]"
    flops = []
    latches = 0
    inversions = 0
    while True:
        found, outputs = follow(design, net)
        if outputs:
            if found:
                return None, f"chain {chain} reaches scan_out and goes on to {found[0][0]}"
            if len(outputs) > 1:
                return None, f"chain {chain} reaches several scan_out bits"
            (port, extra), = outputs
            if port != chain:
                return None, f"chain {chain} ends on scan_out[{port}]"
            return {"flops": flops, "latches": latches, "polarity": (inversions + extra) % 2}, None
        if not found:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            return None, f"chain {chain} is broken after {len(flops)} flops, at {where}"
        if len(found) > 1:
            return None, f"chain {chain} branches after {len(flops)} flops into {found[0][0]} and {found[1][0]}"
        name, output, step = found[0]
        cell, pins = design.instances[name]
        if cell.startswith(SCAN_FLOP):
            if name in design.on_chain:
                return None, f"chain {chain} loops back to {name}"
            design.on_chain.add(name)
            flops.append(name)
        else:
            latches += 1
        inversions += step
        if not pins.get(output):
            return None, f"chain {chain}: {name} has no {output} net"
        net = pins[output]
        if len(flops) > 100000:
            return None, f"chain {chain} does not end"


def index_loads(design, directions):
    design.loads = {}
    for name, (cell, pins) in design.instances.items():
        for pin, net in pins.items():
            if net is None or isinstance(net, list) or net.startswith("const:"):
                continue
            if directions.get(cell, {}).get(pin) == "input":
                design.loads.setdefault(design.net(net), []).append((name, pin))
    design.scan_outputs = {design.net(f"scan_out[{bit}]"): bit for bit in range(CHAINS)}
    design.on_chain = set()


# PATTERNS

def prbs(seed, length):
    state = (seed * 0x9E37 + 1) & 0xFFFF or 1
    bits = []
    for _ in range(length):
        bit = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
        state = ((state << 1) | bit) & 0xFFFF
        bits.append(bit)
    return bits


def patterns(longest):
    segment = longest + MARGIN
    streams = []
    for chain in range(CHAINS):
        zeros = [0] * segment
        walking = [1] + [0] * (segment - 1)
        alternating = [(t + chain) & 1 for t in range(segment)]
        stream = zeros + walking + alternating + prbs(chain + 1, segment) + [0] * (longest + 4)
        streams.append(stream)
    return streams, segment


# SIMULATION

def write_models(work, design):
    cells = sorted({cell for cell, _ in design.instances.values()})
    libraries = [path for path in library_files("ss") if "/fake" not in path]
    models = os.path.join(work, "cells.v")
    commands = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries)
    result = subprocess.run(["yosys", "-q", "-p", f"{commands} write_verilog -noattr {models}"],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not os.path.isfile(models):
        raise CheckError(f"yosys did not write the cell models: {result.stderr.strip()[-400:]}")
    directions = verilog.module_ports(models)

    extra = os.path.join(work, "extra_models.v")
    with open(extra, "w") as output:
        for cell in cells:
            if cell.startswith("ICG") and cell not in directions:
                output.write(rtlsim.ICG_MODEL.format(name=cell))
                directions[cell] = {"GCLK": "output", "ENA": "input", "SE": "input", "CLK": "input"}

    macros = []
    for cell in cells:
        if cell == "fakeram7_64x21":
            source = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "fakeram7_64x21.v")
            macros.append(rtlsim.strip_specify(source, os.path.join(work, "fakeram7_64x21.v")))
            directions[cell] = {}
        elif cell == "fakeregfile_128x64":
            macros.append(os.path.join(ROOT, "rtl", "macro_models", "fakeregfile_128x64.sv"))
            directions[cell] = {}
    missing = [cell for cell in cells if cell not in directions]
    if missing:
        raise CheckError(f"no model for cells {' '.join(missing[:8])}")
    return [models, extra] + macros, directions


def write_bench(work, design, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_tb;", f"  localparam integer CYCLES = {cycles};",
             "  reg [7:0] stimulus [0:CYCLES-1];", "  integer cycle;", "  integer trace;"]
    connections = []
    for port, (direction, width) in sorted(design.ports.items()):
        vector = f"[{width - 1}:0] " if width else ""
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {vector}{port};")
        connections.append(f".{port}({port})")
    lines.append(f"  {design.module} dut ({', '.join(connections)});")
    lines.append("  initial begin")
    lines.append('    $readmemh("stimulus.hex", stimulus);')
    lines.append('    trace = $fopen("scan_out.txt", "w");')
    for port, (direction, width) in sorted(design.ports.items()):
        if direction == "input":
            value = "1'b1" if port in ("rst_core_n", "rst_ring_n") else "0"
            lines.append(f"    {port} = {value};")
    lines.append("    #1;")
    lines.append("    scan_mode = 1'b1;")
    lines.append("    scan_en = 1'b1;")
    lines.append("    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin")
    lines.append("      scan_in = stimulus[cycle];")
    lines.append(f"      #{PERIOD_NS * 0.3:g};")
    lines.append('      $fdisplay(trace, "%b", scan_out);')
    lines.append(f"      #{PERIOD_NS * 0.1:g} clk_core = 1'b1;")
    lines.append(f"      #{PERIOD_NS * 0.5:g} clk_core = 1'b0;")
    lines.append(f"      #{PERIOD_NS * 0.1:g};")
    lines.append("    end")
    lines.append("    $fclose(trace);")
    lines.append('    $display("scan bench done");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    bench = os.path.join(work, "scan_tb.v")
    with open(bench, "w") as output:
        output.write("\n".join(lines) + "\n")
    return bench


def simulation_copy(check, work, design, netlist_path):
    # Verilog allows no instance and net of one name in a scope, so such instances are renamed in a copy.
    clashes = {name for name in design.instances if name in design.wires or name in design.ports}
    if not clashes:
        return netlist_path
    check.note(f"{len(clashes)} instances share their name with a net, for example {sorted(clashes)[0]}; "
               "they are renamed for the simulation")
    copy = os.path.join(work, "scan_netlist_sim.v")
    renamed = 0
    with open(netlist_path) as source, open(copy, "w") as output:
        for line in source:
            fields = line.split(None, 2)
            if len(fields) == 3 and fields[1] in clashes and fields[2].startswith("("):
                line = line.replace(f" {fields[1]} ", f" {fields[1]}_cell ", 1)
                renamed += 1
            output.write(line)
    if renamed != len(clashes):
        raise CheckError(f"renamed {renamed} of {len(clashes)} clashing instances")
    return copy


def simulate(check, work, netlist_path, models, bench, streams):
    with open(os.path.join(work, "stimulus.hex"), "w") as output:
        for t in range(len(streams[0])):
            byte = sum(streams[chain][t] << chain for chain in range(CHAINS))
            output.write(f"{byte:02x}\n")
    program = os.path.join(work, "scan_tb.vvp")
    command = ["iverilog", "-g2012", "-o", program, "-s", "scan_tb", bench, netlist_path] + models
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=1200, cwd=work)
    except FileNotFoundError:
        raise CheckError("iverilog is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError("iverilog ran past 1200 s")
    if result.returncode != 0:
        raise CheckError(f"iverilog failed: {result.stderr.strip()[-800:]}")
    trace = os.path.join(work, "scan_out.txt")
    if os.path.exists(trace):
        os.unlink(trace)
    try:
        result = subprocess.run(["vvp", "-n", program], capture_output=True, text=True, timeout=2400, cwd=work)
    except subprocess.TimeoutExpired:
        raise CheckError("the shift simulation ran past 2400 s")
    with open(os.path.join(work, "vvp.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0 or "scan bench done" not in result.stdout:
        raise CheckError(f"the shift simulation stopped (exit {result.returncode}): {result.stdout[-400:]}")
    with open(trace) as handle:
        rows = [line.strip() for line in handle if line.strip()]
    if len(rows) != len(streams[0]):
        raise CheckError(f"the simulation wrote {len(rows)} samples for {len(streams[0])} cycles")
    check.read(f"{len(rows)} shift cycles of scan_out from {trace}")
    # %b prints bit 7 first
    return [[row[CHAINS - 1 - chain] for row in rows] for chain in range(CHAINS)]


def judge(stream, seen, length, polarity, segment):
    expected = str(polarity)
    arrival = next((t for t in range(segment, len(seen)) if seen[t] != expected), None)
    measured = arrival - segment if arrival is not None and seen[arrival] == str(1 - polarity) else None
    wrong = []
    for t in range(length, len(seen)):
        want = str(stream[t - length] ^ polarity)
        if seen[t] != want:
            wrong.append(t)
    return measured, wrong


# CHECK

def measure(check):
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain")
    parser.add_argument("results", nargs="?")
    parser.add_argument("--odb")
    parser.add_argument("--work")
    options = parser.parse_args()
    results = results_folder(options.results)
    database = pick_database(results, STAGES, options.odb)
    work = work_folder(options.work, "scan_shift")
    check.read(f"database {database}")

    netlist_path = os.path.join(work, "scan_netlist.v")
    log = os.path.join(work, "write_netlist.log")
    text = run_openroad(os.path.join(SCRIPTS, "write_netlist.tcl"), log,
                        {"QSMP_ODB": database, "QSMP_NETLIST": netlist_path}, timeout=900)
    tool_records(text, log)
    design = verilog.read(netlist_path)
    check.read(f"netlist {netlist_path}: {len(design.instances)} instances")

    models, directions = write_models(work, design)
    index_loads(design, directions)
    if "scan_in" not in design.ports or "scan_out" not in design.ports:
        raise CheckError("the netlist has no scan_in or scan_out port")
    if design.ports["scan_in"][1] != CHAINS or design.ports["scan_out"][1] != CHAINS:
        raise CheckError(f"scan ports are {design.ports['scan_in'][1]} and {design.ports['scan_out'][1]} bits wide, not {CHAINS}")

    # CHAINS FROM THE NETLIST
    misses = []
    chains = []
    for chain in range(CHAINS):
        found, problem = trace(design, chain)
        if problem:
            misses.append(problem)
        chains.append(found)
    scan_flops = [name for name, (cell, _) in design.instances.items() if cell.startswith(SCAN_FLOP)]
    spares = [name for name in scan_flops if name.startswith(SPARE)]
    scan_flops = [name for name in scan_flops if not name.startswith(SPARE)]
    spares_on_chain = [name for name in spares if name in design.on_chain]
    left_out = [name for name in scan_flops if name not in design.on_chain]
    for chain, found in enumerate(chains):
        if found:
            print(f"chain {chain}: {len(found['flops'])} flops, {found['latches']} lockup latches, "
                  f"{'inverting' if found['polarity'] else 'non-inverting'}")
    check.read(f"{len(scan_flops)} {SCAN_FLOP} flops in the netlist, {len(design.on_chain)} on the traced chains, "
               f"and {len(spares)} spare flops")
    if spares_on_chain:
        misses.append(f"{len(spares_on_chain)} spare flops are on a chain, for example {spares_on_chain[0]}")
    plain = [name for name, (cell, _) in design.instances.items() if cell.startswith("DFF")]
    check.unread(f"{len(plain)} plain flops kept out of the chains, and capture mode")
    if left_out:
        misses.append(f"{len(left_out)} scan flops are on no chain, for example {left_out[0]}")
    traced = [found for found in chains if found]
    if not traced:
        return misses

    # SHIFT
    longest = max(len(found["flops"]) for found in traced)
    streams, segment = patterns(longest)
    bench = write_bench(work, design, len(streams[0]))
    seen = simulate(check, work, simulation_copy(check, work, design, netlist_path), models, bench, streams)

    lengths = []
    for chain, found in enumerate(chains):
        if not found:
            continue
        length = len(found["flops"])
        measured, wrong = judge(streams[chain], seen[chain], length, found["polarity"], segment)
        lengths.append(measured if measured is not None else -1)
        print(f"chain {chain}: walking one after {measured} cycles, traced {length}, "
              f"{len(wrong)} of {len(seen[chain]) - length} samples wrong")
        if measured != length:
            misses.append(f"chain {chain} shifts the walking one in {measured} cycles, but traces {length} flops")
        if wrong:
            t = wrong[0]
            misses.append(f"chain {chain}: scan_out wrong at {len(wrong)} cycles, first at cycle {t} "
                          f"(seen {seen[chain][t]}, expected {streams[chain][t - length] ^ found['polarity']})")

    check.figure("scan_chains", len(traced))
    check.figure("scan_chain_min", min(len(found["flops"]) for found in traced))
    check.figure("scan_chain_max", longest)
    spread = longest - min(len(found["flops"]) for found in traced)
    if len(traced) != CHAINS:
        misses.append(f"{len(traced)} of {CHAINS} chains traced")
    if spread > BALANCE_FLOPS:
        misses.append(f"chains differ by {spread} flops, more than {BALANCE_FLOPS}")
    return misses


if __name__ == "__main__":
    Check("check_scan_shift").run(measure)
