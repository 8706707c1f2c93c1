#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

from build_views import (FLOW_SCRIPTS, KINDS, MODELS, MODES, THREADS, load_of, model_names, port_loads,
                         run_tool, session_libraries, table_value, view_sdc)
from checklib import ROOT, CheckError, flow_variable, tool_records

# A model figure may differ from flat timing by 5 ps, and may be optimistic
# for the check that reads it by 1 ps. The specification's smallest margin,
# the 10 ps hold uncertainty, is twice the first.
TOLERANCE_PS = 5.0
OPTIMISM_PS = 1.0
SIDES = ("N", "S", "E", "W")


def lef_misses(lef, abstract):
    misses = []
    macro = next((fields for fields in lef if fields[0] == "macro"), None)
    die = next((fields for fields in abstract if fields[0] == "die"), None)
    if macro is None or die is None:
        return ["the abstract or the database gave no outline"]
    if macro[1] != "BLOCK":
        misses.append(f"the abstract is of class {macro[1]}, not BLOCK")
    width, height = int(macro[2]), int(macro[3])
    if (width, height) != (int(die[3]) - int(die[1]), int(die[4]) - int(die[2])):
        misses.append(f"the abstract is {width} x {height}, the die {die[1:5]}")
    shapes = {}
    for fields in lef:
        if fields[0] == "pin":
            shapes.setdefault(fields[1], []).append(fields[2:])
    ports = {}
    for fields in abstract:
        if fields[0] == "pin":
            ports.setdefault(fields[1], []).append(fields[2:])
    if set(shapes) != set(ports):
        misses.append(f"pins only in the abstract: {sorted(set(shapes) - set(ports))[:5]}, "
                      f"only in the database: {sorted(set(ports) - set(shapes))[:5]}")
    sides = {}
    for name, boxes in ports.items():
        for io_type, signal, layer, *box in boxes:
            box = [int(value) for value in box]
            found = [entry for entry in shapes.get(name, []) if entry[2] == layer and [int(value) for value in entry[3:]] == box]
            if not found:
                misses.append(f"{name}: no {layer} shape at {box} in the abstract")
                continue
            if found[0][0] != io_type or found[0][1] != signal:
                misses.append(f"{name}: {found[0][0]} {found[0][1]} in the abstract, {io_type} {signal} in the database")
            if signal == "SIGNAL":
                edges = {"W": box[0] == 0, "S": box[1] == 0, "E": box[2] == width, "N": box[3] == height}
                side = [key for key in SIDES if edges[key]]
                if len(side) != 1:
                    misses.append(f"{name}: {layer} shape {box} is not on one edge")
                else:
                    sides.setdefault(side[0], []).append(name)
    for supply in ("VDD", "VSS"):
        layers = {entry[2] for entry in shapes.get(supply, [])}
        if not {"M8", "M9"} <= layers:
            misses.append(f"{supply} has shapes on {sorted(layers)}, not on M8 and M9")
    blocked = {fields[1] for fields in lef if fields[0] == "obstruction"}
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7"):
        if layer not in blocked:
            misses.append(f"no obstruction on {layer}")
    summary = ", ".join(f"{side} {len(sides.get(side, []))}" for side in SIDES)
    print(f"abstract: {len(shapes)} pins ({summary} signal pins), obstructions on {' '.join(sorted(blocked))}")
    return misses


def clock_roots(sdc):
    # {clock: (clock port, inverted)} from the constraints' clock
    # definitions, so that a generated clock is read as the port clock that
    # the model's arcs start from.
    with open(sdc) as handle:
        text = handle.read().replace("\\\n", " ")
    ports = {}
    masters = {}
    for line in text.splitlines():
        line = line.strip()
        match = re.match(r"create_clock -name (\S+) .*\[get_ports (\S+)\]$", line)
        if match:
            ports[match.group(1)] = match.group(2)
        match = re.match(r"create_generated_clock -name (\S+) .*-master_clock (\S+)", line)
        if match:
            edges = re.search(r"-edges \{(\d+)", line)
            inverted = "-invert" in line or bool(edges and int(edges.group(1)) % 2 == 0)
            masters[match.group(1)] = (match.group(2), inverted)
    roots = {clock: (port, False) for clock, port in ports.items()}
    for clock in masters:
        name, inverted = clock, False
        while name in masters:
            name, flip = masters[name]
            inverted ^= flip
        if name not in ports:
            raise CheckError(f"{sdc}: {clock} has no clock port at its root")
        roots[clock] = (ports[name], inverted)
    return roots


def liberty_arcs(path):
    # {arc: figure or (load axis, values)}, an arc being (kind, port,
    # related clock, edge, transition) for setup, hold and clock to output,
    # and (latency, clock, source edge, end transition, side) for the clock
    # tree arcs. The pins' capacitance comes along.
    arcs = {}
    capacitance = {}
    clocks = []
    port = related = timing = sense = None
    table = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'pin\("(.+)"\) \{$', text)
            if match:
                port = match.group(1)
            elif text.startswith("bus("):
                port = None
            elif text.startswith("timing() {"):
                related = timing = sense = None
            elif text.startswith("related_pin :"):
                related = text.split('"')[1]
            elif text.startswith("timing_type :"):
                timing = text.split(":")[1].strip(" ;")
            elif text.startswith("timing_sense :"):
                sense = text.split(":")[1].strip(" ;")
            elif text.startswith("capacitance :") and port:
                capacitance[port] = float(text.split(":")[1].strip(" ;"))
            elif text == "clock : true;" and port:
                clocks.append(port)
            elif re.match(r"(rise|fall)_constraint\(|cell_(rise|fall)\(", text):
                table = ("rise" if "rise" in text.split("(")[0] else "fall", None)
            elif table and text.startswith("index_1"):
                table = (table[0], [float(value) for value in text.split('"')[1].split(",")])
            elif table and text.startswith("values"):
                values = [float(value) for value in text.split('"')[1].split(",")]
                transition = table[0]
                if timing in ("rising_edge", "falling_edge"):
                    key = ("output", port, related, "rise" if timing == "rising_edge" else "fall", transition)
                    arcs[key] = (table[1], values)
                elif timing in ("min_clock_tree_path", "max_clock_tree_path"):
                    source = transition
                    if sense == "negative_unate":
                        source = "fall" if transition == "rise" else "rise"
                    arcs[("latency", port, source, transition, timing[:3])] = values[0]
                elif timing and timing.split("_")[0] in ("setup", "hold"):
                    check, edge = timing.split("_")
                    arcs[(check, port, related, "rise" if edge == "rising" else "fall", transition)] = values[0]
                else:
                    raise CheckError(f"{path}: no rule for a {timing} table at {port}")
                table = None
    return arcs, capacitance, clocks


def flat_figures(records, roots):
    # {arc: {side: figure}}, arcs keyed as in liberty_arcs and every clock
    # read as its port clock. Setup and hold keep the largest requirement,
    # arrivals and latencies the latest on the max side and the earliest on
    # the min side.
    figures = {}

    def root(clock, edge):
        if clock not in roots:
            raise CheckError(f"flat timing names the clock {clock}, which the constraints do not define")
        port, inverted = roots[clock]
        if inverted:
            edge = "fall" if edge == "rise" else "rise"
        return port, edge

    def merge(key, side, value):
        entry = figures.setdefault(key, {})
        if side not in entry:
            entry[side] = value
        elif side == "max":
            entry[side] = max(entry[side], value)
        else:
            entry[side] = min(entry[side], value)

    for fields in records:
        if fields[0] == "input":
            _, port, transition, kind, clock, edge, value, endpoint = fields
            clock, edge = root(clock, edge)
            merge((kind, port, clock, edge, transition), "max", float(value) * 1e12)
        elif fields[0] == "output":
            _, port, transition, side, clock, edge, value = fields
            clock, edge = root(clock, edge.split("_")[0])
            merge(("output", port, clock, edge, transition), side, float(value) * 1e12)
        elif fields[0] == "clock_output":
            _, port, edge, transition, side, clock, value = fields
            clock, edge = root(clock, edge.split("_")[0])
            merge(("output", port, clock, edge, transition), side, float(value) * 1e12)
        elif fields[0] == "latency":
            _, clock, edge, transition, side, value = fields
            clock, edge = root(clock, edge)
            merge(("latency", clock, edge, transition, side), side, float(value) * 1e12)
    return figures


def figure_class(key, kind):
    # The class of a model figure, the flat side it is held to and the sign
    # of a difference that is optimistic for the check that reads it.
    if key[0] in ("setup", "hold"):
        return key[0], "max", -1
    if key[0] == "output":
        return ("early", "min", 1) if kind == "early" else ("late", "max", -1)
    side = key[4]
    return f"{side} latency", side, 1 if side == "min" else -1


CLASSES = ("setup", "hold", "early", "late", "min latency", "max latency")


def compare(name, kind, model, capacitance, flat, loads, arcs=("setup", "hold", "output", "latency")):
    misses = []
    rows = []
    worst = {}
    flat_keys = {key for key, entry in flat.items() if key[0] in arcs and figure_class(key, kind)[1] in entry}
    for key in sorted(set(model) | flat_keys):
        label = " ".join(key[1:])
        if key not in model:
            misses.append(f"{name}: {key[0]} {label} is in flat timing and missing in the model")
            continue
        cls, side, optimistic_sign = figure_class(key, kind)
        if key not in flat or side not in flat[key]:
            misses.append(f"{name}: {key[0]} {label} is in the model and not in flat timing")
            continue
        if isinstance(model[key], tuple):
            axis, values = model[key]
            load = load_of(key[1], loads) + capacitance.get(key[1], 0.0)
            value = table_value(axis, values, load)
        else:
            value = model[key]
        figure = flat[key][side]
        difference = value - figure
        optimism = optimistic_sign * difference
        rows.append((key[0], label, side, value, figure, difference))
        entry = worst.setdefault(cls, {"difference": (0.0, ""), "optimism": (None, "")})
        if abs(difference) > abs(entry["difference"][0]):
            entry["difference"] = (difference, label)
        if entry["optimism"][0] is None or optimism > entry["optimism"][0]:
            entry["optimism"] = (optimism, label)
        if abs(difference) > TOLERANCE_PS or optimism > OPTIMISM_PS:
            misses.append(f"{name}: {cls} {label}: model {value:.1f} ps, flat {figure:.1f} ps, "
                          f"{difference:+.1f} ps")
    return misses, rows, worst


def load_script(mode, folder):
    # The constraints' port loads as plain commands.
    path = os.path.join(folder, f"qsmp_{mode}_loads.tcl")
    with open(path, "w") as handle:
        for load, patterns in port_loads(os.path.join(ROOT, MODES[mode])):
            handle.write(f"set_load {load} [get_ports {{{' '.join(patterns)}}}]\n")
    return path


def chip_netlist(netlist, path):
    # A top of the model alone, each pin wired to a port of its own name.
    declarations = []
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output)( \[\d+:\d+\])? (\w+);$", line)
            if match:
                declarations.append((match.group(1), match.group(2) or "", match.group(3)))
            elif declarations:
                break
    if not declarations:
        raise CheckError(f"{netlist} declares no ports")
    names = [name for _, _, name in declarations]
    with open(path, "w") as handle:
        handle.write(f"module qsmp_chip ({', '.join(names)});\n")
        for direction, width, name in declarations:
            handle.write(f" {direction}{width} {name};\n")
        handle.write(f" qsmp u_block ({', '.join(f'.{name}({name})' for name in names)});\n")
        handle.write("endmodule\n")
    return path


def chip_figures(records):
    # {corner: {arc: {side: figure}}} as the chip reads the pairs.
    figures = {}
    for fields in records:
        if fields[0] == "input":
            _, corner, port, clock, edge, kind, transition, value = fields
            side = "max"
            key = (kind, port, clock, edge, transition)
        elif fields[0] == "output":
            _, corner, port, clock, edge, transition, side, value = fields
            key = ("output", port, clock, edge, transition)
        else:
            continue
        entry = figures.setdefault(corner, {}).setdefault(key, {})
        value = float(value)
        if side not in entry:
            entry[side] = value
        elif side == "min" and key[0] == "output":
            entry[side] = min(entry[side], value)
        else:
            entry[side] = max(entry[side], value)
    return figures


def run_yosys(models, log):
    script = []
    for model in models:
        script += [f"read_liberty -lib {model}", "select -assert-min 20 =qsmp/w:*",
                   "design -reset"]
    try:
        with open(log, "w") as output:
            result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], stdout=output,
                                    stderr=subprocess.STDOUT, timeout=600)
    except FileNotFoundError:
        raise CheckError("yosys is not installed")
    if result.returncode != 0:
        raise CheckError(f"yosys could not read every model (log {log})")
    return [["yosys", str(len(models))]], 0.0


def check(results, views, work):
    began = time.time()
    logs = os.path.join(work, "check_logs")
    for folder in (logs, os.path.join(work, "check_sdc")):
        os.makedirs(folder, exist_ok=True)
    names = ["qsmp.gds", "qsmp.lef", "qsmp.v", "qsmp_physical.v", "qsmp.spef", "qsmp_func.sdc", "qsmp_shift.sdc"]
    names += [f"{name}.lib" for name in model_names()]
    missing = [name for name in names if not os.path.isfile(os.path.join(views, name))]
    if missing:
        raise CheckError(f"views missing in {views}: {' '.join(missing)}")
    abstract_log = os.path.join(work, "logs", "abstract.log")
    if not os.path.isfile(abstract_log):
        raise CheckError(f"{abstract_log} missing, so the database's pins are unknown")
    with open(abstract_log) as handle:
        abstract = tool_records(handle.read(), abstract_log)

    libraries = {}
    for corner in sorted({corner for mode, corner in MODELS}):
        folder = os.path.join(work, "liberty", corner)
        os.makedirs(folder, exist_ok=True)
        libraries[corner], mended = session_libraries(corner, folder)
    models = [os.path.join(views, f"{name}.lib") for name in model_names()]

    # SESSIONS
    sessions = {
        "read_lef": (run_tool, ("openroad", os.path.join(FLOW_SCRIPTS, "read_lef.tcl"), os.path.join(logs, "read_lef.log"), {
            "QSMP_VIEW_TECH_LEF": flow_variable("TECH_LEF")[0],
            "QSMP_VIEW_LEF": os.path.join(views, "qsmp.lef"),
        })),
        "read_liberty": (run_tool, ("sta", os.path.join(FLOW_SCRIPTS, "read_liberty.tcl"), os.path.join(logs, "read_liberty.log"), {
            "QSMP_VIEW_MODELS": " ".join(models),
        })),
        "yosys": (run_yosys, (models, os.path.join(logs, "yosys.log"))),
    }
    flat_sdc = {}
    for mode, corner in MODELS:
        flat_sdc[mode] = view_sdc(mode, os.path.join(work, "check_sdc"))
        name = f"flat_{mode}_{corner}"
        sessions[name] = (run_tool, ("sta", os.path.join(FLOW_SCRIPTS, "flat_timing.tcl"), os.path.join(logs, f"{name}.log"), {
            "QSMP_VIEW_LIBS": " ".join(libraries[corner]),
            "QSMP_VIEW_NETLIST": os.path.join(views, "qsmp.v"),
            "QSMP_VIEW_SPEF": os.path.join(views, "qsmp.spef"),
            "QSMP_VIEW_SDC": flat_sdc[mode],
        }))

    # The chip's reading of the pairs, every corner of a mode in one session.
    chip = chip_netlist(os.path.join(views, "qsmp.v"), os.path.join(work, "check_sdc", "qsmp_chip.v"))
    for mode in MODES:
        pairs = []
        for model_mode, corner in MODELS:
            if model_mode == mode:
                pairs += [corner] + [os.path.join(views, f"qsmp_{mode}_{corner}_{kind}.lib") for kind in KINDS]
        _, _, clocks = liberty_arcs(pairs[2])
        sessions[f"chip_{mode}"] = (run_tool, ("sta", os.path.join(FLOW_SCRIPTS, "chip_pair.tcl"), os.path.join(logs, f"chip_{mode}.log"), {
            "QSMP_VIEW_PAIRS": " ".join(pairs),
            "QSMP_VIEW_CHIP": chip,
            "QSMP_VIEW_CLOCKS": " ".join(clocks),
            "QSMP_VIEW_LOADS": load_script(mode, os.path.join(work, "check_sdc")),
        }))
    results_by_name = {}
    errors = []
    with ThreadPoolExecutor(max_workers=THREADS) as pool:
        futures = {name: pool.submit(function, *arguments) for name, (function, arguments) in sessions.items()}
        for name, future in futures.items():
            try:
                results_by_name[name] = future.result()
                print(f"{name}: {results_by_name[name][1]:.0f} s")
            except CheckError as error:
                errors.append(f"{name}: {error}")
    if errors:
        raise CheckError("\n".join(errors))

    # READ-BACK
    misses = lef_misses(results_by_name["read_lef"][0], abstract)
    for fields in results_by_name["read_liberty"][0]:
        print(f"sta read {fields[1]}: {fields[2]} pins")
        if int(fields[3]) == 0:
            misses.append(f"{fields[1]} has no timing arcs")
    if len(results_by_name["read_liberty"][0]) != len(models):
        misses.append("sta did not read every model")
    print(f"yosys read {len(models)} models with read_liberty -lib")
    for mode, corner in MODELS:
        records = results_by_name[f"flat_{mode}_{corner}"][0]
        unannotated = [fields for fields in records if fields[0] == "unannotated"]
        loaded = [fields[1] for fields in unannotated if int(fields[2]) > 0]
        print(f"flat_{mode}_{corner}: {len(unannotated)} drivers without parasitics, {len(loaded)} of them loaded")
        if loaded:
            misses.append(f"flat_{mode}_{corner}: {len(loaded)} loaded drivers have no parasitics, first {loaded[0]}")

    # MODELS AGAINST FLAT TIMING
    # Both libraries of a pair are held to the same flat figures, the early
    # one on the min side and the late one on the max side.
    print(f"tolerance {TOLERANCE_PS:.1f} ps, optimism at most {OPTIMISM_PS:.1f} ps")
    for mode, corner in MODELS:
        source = os.path.join(ROOT, MODES[mode])
        flat = flat_figures(results_by_name[f"flat_{mode}_{corner}"][0], clock_roots(source))
        loads = port_loads(source)
        for kind in KINDS:
            name = f"qsmp_{mode}_{corner}_{kind}"
            model, capacitance, _ = liberty_arcs(os.path.join(views, f"{name}.lib"))
            found, rows, worst = compare(name, kind, model, capacitance, flat, loads)
            misses += found
            report = os.path.join(work, f"compare_{mode}_{corner}_{kind}.rpt")
            with open(report, "w") as handle:
                handle.write(f"{'arc':8} {'port, clock, edge, transition':42} {'side':4} {'model':>9} {'flat':>9} {'diff':>7}\n")
                for arc, label, side, value, figure, difference in rows:
                    handle.write(f"{arc:8} {label:42} {side:4} {value:9.2f} {figure:9.2f} {difference:+7.2f}\n")
            print(f"{name}: {len(rows)} figures (table {report})")
            for cls in CLASSES:
                if cls not in worst:
                    continue
                difference, at = worst[cls]["difference"]
                optimism, optimistic_at = worst[cls]["optimism"]
                print(f"  {cls:12} worst difference {difference:+6.2f} ps at {at}, "
                      f"worst optimism {optimism:+6.2f} ps at {optimistic_at}")

    # THE CHIP'S READING AGAINST FLAT TIMING
    # sta reads each pair with read_liberty -min and -max, and its setup,
    # hold and arrival figures at the model's pins meet the same bars.
    for mode in MODES:
        source = os.path.join(ROOT, MODES[mode])
        read = chip_figures(results_by_name[f"chip_{mode}"][0])
        for model_mode, corner in MODELS:
            if model_mode != mode:
                continue
            flat = flat_figures(results_by_name[f"flat_{mode}_{corner}"][0], clock_roots(source))
            summary = []
            for kind in KINDS:
                model = {key: entry[figure_class(key, kind)[1]] for key, entry in read.get(corner, {}).items()
                         if figure_class(key, kind)[1] in entry}
                found, rows, worst = compare(f"sta reading qsmp_{mode}_{corner}_{kind}", kind, model, {}, flat, [],
                                             arcs=("setup", "hold", "output"))
                misses += found
                difference = max((entry["difference"] for entry in worst.values()), key=lambda item: abs(item[0]),
                                 default=(0.0, ""))
                optimism = max((entry["optimism"] for entry in worst.values()), key=lambda item: item[0],
                               default=(0.0, ""))
                summary.append(f"{kind} {len(rows)} figures, worst difference {difference[0]:+.2f} ps, "
                               f"worst optimism {optimism[0]:+.2f} ps")
            print(f"sta reading the qsmp_{mode}_{corner} pair: {'; '.join(summary)}")
    print(f"check_views: {time.time() - began:.0f} s")
    return misses


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back and hold the models to flat timing")
    parser.add_argument("results", help="results folder of the flow")
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("--work", help="folder of the views' logs and run-time copies")
    options = parser.parse_args()
    views = os.path.abspath(options.views)
    work = os.path.abspath(options.work or views + "_work")
    try:
        misses = check(os.path.abspath(options.results), views, work)
    except CheckError as error:
        print(f"check_views: FAIL: {error}")
        sys.exit(1)
    for miss in misses:
        print(f"check_views: FAIL: {miss}")
    if misses:
        print(f"check_views: FAIL ({len(misses)} misses)")
        sys.exit(1)
    print("check_views: PASS")


if __name__ == "__main__":
    main()
