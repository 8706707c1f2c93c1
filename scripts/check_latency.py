#!/usr/bin/env python3

import argparse
import glob
import json
import os
import random
import re

import rtlsim
from checklib import ROOT, SCRIPTS, Check, CheckError, work_folder

FIXED_LIMIT = 24            # core cycles, ADC word to first east word
LOOP_LIMIT = 14             # core cycles, detector around the loop and back
BENCH_FOLDERS = ["build/signoff/qsmp/bench", "build/signoff/bench/bench", "build/signoff/function/bench"]
WATCHED = ["rtl", "tb", "tests/cases"]

# Loop run: two copies of the RTL track the same random samples with linear
# interpolation tables, until the disturbed copy's detector register is forced
# for one cycle. The first later edge at which the two detector registers
# differ closes the loop.
LOOP_CORE_CYCLES = 1600
LOOP_RING_CYCLES = LOOP_CORE_CYCLES // 20
LOOP_DISTURB = 1200
LOOP_STEP = 2000
LOOP_SEED = 11
LOOP_PACKETS = [
    (12, "write", 0x0101, 0x00000040),   # LOOP_GAIN, Kp 64
]


# FIXED LATENCY

def bench_runs():
    with open(os.path.join(ROOT, "design.json")) as handle:
        plusargs = json.load(handle)["bench"]["plusargs"]
    runs = []
    for entry in plusargs:
        name = ",".join(argument.lstrip("+") for argument in entry.split())
        test = re.search(r"\+test=(\w+)", entry)
        if not test:
            raise CheckError(f"bench run '{entry}' names no test")
        runs.append((name, test.group(1)))
    return runs


def find_bench(explicit):
    candidates = [explicit] if explicit else [os.path.join(ROOT, folder) for folder in BENCH_FOLDERS]
    for folder in candidates:
        if folder and glob.glob(os.path.join(folder, "run.*.log")):
            return os.path.abspath(folder)
    raise CheckError(f"no bench logs in {', '.join(candidates)}; run 'make bench' first")


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def read_log(path):
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    found = {}
    for line in lines:
        match = re.match(r"test (\w+): (\d+) core cycles, (\d+) ring cycles, (\d+) east changes from core edge (\d+), "
                         r"(\d+) ring changes from ring edge (\d+), (\d+) blocks$", line)
        if match:
            found["header"] = [match.group(1)] + [int(value) for value in match.groups()[1:]]
        match = re.match(r"block phases: (\d+) with E on a clk_div2 edge, (\d+) with E one core edge later$", line)
        if match:
            found["phases"] = (int(match.group(1)), int(match.group(2)))
        if line.startswith("SUMMARY "):
            found["summary"] = dict(field.split("=", 1) for field in line.split()[1:])
        if line.startswith("BENCH PASS"):
            found.setdefault("verdict", "pass")
        if line.startswith("BENCH FAIL") or line.startswith("FAULT "):
            found["verdict"] = "fail"
    for key in ("header", "phases", "summary", "verdict"):
        if key not in found:
            raise CheckError(f"{path} has no {key} line")
    return found


def block_latencies(folder):
    meta = read_hex(os.path.join(folder, "meta.hex"))
    blocks = read_hex(os.path.join(folder, "blocks.hex"))
    east = read_hex(os.path.join(folder, "east.hex"))
    if blocks[-1] != (1 << 48) - 1 or (east[-1] >> 84) != 0xFFFFFFFF:
        raise CheckError(f"{folder}: blocks.hex or east.hex has no end marker")
    changes = [(line >> 84, (line >> 80) & 1, (line >> 64) & 0xFFFF) for line in east[:-1]]
    latencies = []
    for line in blocks[:-1]:
        sampled, index = line >> 16, line & 0xFFFF
        first = next((edge for edge, valid, block in changes if edge > sampled and valid and block == index), None)
        if first is None:
            raise CheckError(f"{folder}: block {index:04x} (E = {sampled}) has no first word in east.hex")
        latencies.append((index, sampled, first - sampled))
    return meta, len(blocks) - 1, len(changes), latencies


def fixed_latency(check, bench, misses):
    newest_source = max(os.path.getmtime(path) for folder in WATCHED
                        for path in glob.glob(os.path.join(ROOT, folder, "**", "*"), recursive=True)
                        if os.path.isfile(path))
    cycles = []
    phases = [0, 0]
    for name, test in bench_runs():
        log = os.path.join(bench, f"run.{name}.log")
        if not os.path.isfile(log):
            misses.append(f"no bench log {log}")
            continue
        if os.path.getmtime(log) < newest_source:
            misses.append(f"{log} is older than the RTL, testbench or cases, so the bench must run again")
        found = read_log(log)
        summary = found["summary"]
        header = found["header"]
        meta, block_count, change_count, latencies = block_latencies(os.path.join(ROOT, "tests", "cases", test))
        if header[0] != test or header[1] != meta[0] or header[3] != change_count or header[7] != block_count:
            misses.append(f"{log} was not run on the committed case {test} "
                          f"({header[1]} cycles and {header[7]} blocks against {meta[0]} and {block_count})")
            continue
        if found["verdict"] != "pass" or summary.get("faults") != "0":
            misses.append(f"bench run {name} did not pass")
        if summary.get("blocks_matched") != summary.get("blocks_listed") or int(summary.get("blocks_listed", 0)) != block_count:
            misses.append(f"bench run {name} matched {summary.get('blocks_matched')} of {block_count} blocks")
        phases[0] += found["phases"][0]
        phases[1] += found["phases"][1]
        cycles += [(test, index, sampled, latency) for index, sampled, latency in latencies]
        spread = sorted({latency for _, _, latency in latencies})
        print(f"{test}: {block_count} blocks, {spread} core cycles from the sampling edge to the first word")
    if not cycles:
        misses.append("no delivered block in any bench run")
        return None
    ports = sorted({(latency - 1) // 2 for _, _, _, latency in cycles})
    longest = max(latency for _, _, _, latency in cycles)
    check.read(f"{len(cycles)} delivered blocks, {phases[0]} with E on a clk_div2 edge and {phases[1]} one core edge later")
    check.figure("fixed_latency_clk_div2_cycles", ports[-1])
    check.figure("fixed_latency_core_cycles", longest)
    if len(ports) != 1:
        misses.append(f"the blocks leave {ports} clk_div2 cycles after their sampling edge, not one number")
    if longest > FIXED_LIMIT:
        worst = max(cycles, key=lambda row: row[3])
        misses.append(f"block {worst[1]:04x} of run {worst[0]} leaves {longest} core cycles after its sampling edge, "
                      f"above the specification's {FIXED_LIMIT}")
    if 0 in phases:
        misses.append("the bench runs hold blocks of one clk_div2 phase only")
    return ports[0]


# TRACKING LOOP

def tables(work):
    # Table 0 holds taps 1 and 0 and table 1 taps 2 and 3, in 2^-9, so that the inner taps interpolate linearly.
    for index in range(2):
        with open(os.path.join(work, f"coef{index}.hex"), "w") as output:
            for fraction in range(64):
                inner = (64 - fraction) * 8 if index == 0 else fraction * 8
                output.write(f"{inner << 10:06x}\n")


def loop_latency(check, work, misses):
    tables(work)
    rng = random.Random(LOOP_SEED)
    rtlsim.write_stimulus(work, LOOP_CORE_CYCLES, 100, lambda n: (1, rng.getrandbits(40)),
                          LOOP_RING_CYCLES, 4, LOOP_PACKETS)
    arguments = [f"+core_cycles={LOOP_CORE_CYCLES}", f"+ring_cycles={LOOP_RING_CYCLES}",
                 f"+disturb={LOOP_DISTURB}", f"+step={LOOP_STEP}"]
    stdout, code, log = rtlsim.run(work, os.path.join(SCRIPTS, "loop_latency_tb.sv"), "loop_latency_tb", arguments, 900)

    edges = []
    disturbed = None
    apart = []
    ended = False
    for line in stdout.splitlines():
        if not line.startswith("@@ "):
            continue
        fields = line.split()[1:]
        if fields[0] == "edge" and len(fields) == 6:
            edges.append((int(fields[1]), fields[2], fields[3], fields[4], fields[5]))
        elif fields[0] == "disturb" and len(fields) == 4:
            disturbed = fields[1:]
        elif fields[0] == "apart" and len(fields) == 2:
            apart.append(int(fields[1]))
        elif fields[0] == "end":
            ended = True
        else:
            raise CheckError(f"unparsed line of the loop run: {line}")
    if not ended or disturbed is None or not edges:
        raise CheckError(f"the loop run did not finish (exit {code}, log {log})")
    check.read(f"loop run: detector register forced from {disturbed[1]} to {disturbed[2]} after core edge {disturbed[0]}")
    if apart:
        misses.append(f"the two copies differ before the disturbance, first after core edge {apart[0]}")
        return None
    if any("x" in value for value in edges[0][1:]):
        misses.append(f"the reference copy is unknown at core edge {edges[0][0]}, so the loop run measures nothing")
        return None

    theta_moved = next((edge for edge, _, _, reference, other in edges if edge > LOOP_DISTURB and reference != other), None)
    back = next((edge for edge, reference, other, _, _ in edges if edge > LOOP_DISTURB and reference != other), None)
    if theta_moved is None or back is None:
        misses.append("the forced detector value never came back to the detector, so the loop latency is not measured")
        return None
    latency = back - LOOP_DISTURB
    print(f"loop run: theta moves after edge {theta_moved} (+{theta_moved - LOOP_DISTURB}), "
          f"the detector register after edge {back} (+{latency})")
    check.figure("loop_latency_core_cycles", latency)
    if latency > LOOP_LIMIT:
        misses.append(f"loop latency {latency} core cycles, above the specification's {LOOP_LIMIT}")
    return latency


def measure(check):
    parser = argparse.ArgumentParser(description="Fixed latency from the bench runs and tracking loop latency of the RTL")
    parser.add_argument("--bench", help="folder of the bench's run logs (default: the first of "
                                        + ", ".join(BENCH_FOLDERS) + ")")
    parser.add_argument("--work")
    options = parser.parse_args()
    work = work_folder(options.work, "latency")

    misses = []
    bench = find_bench(options.bench)
    check.read(f"bench logs in {bench}, cases in {os.path.join(ROOT, 'tests', 'cases')}")
    check.unread("a latency line from the bench, which prints none, so each block's latency comes from "
                 "the case files that its run matched")
    fixed_latency(check, bench, misses)
    loop_latency(check, work, misses)
    return misses


if __name__ == "__main__":
    Check("check_latency").run(measure)
