#!/usr/bin/env python3

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

from checklib import ROOT, CheckError, flow_variable, tail, tool_records

FLOW_SCRIPTS = os.path.join(ROOT, "flow", "scripts", "views")
THREADS = 4
TIMEOUT = 1200

# Functional mode at the three corners. Shift mode at SS for setup and FF for
# hold, since the chip times its scan chains through the block at both.
MODELS = [("func", "ss"), ("func", "tt"), ("func", "ff"), ("shift", "ss"), ("shift", "ff")]
MODES = {"func": "constraints/qsmp_func.sdc", "shift": "constraints/qsmp_shift.sdc"}

# Each mode and corner gets an early library, read for min delays, and a
# late one, read for max delays.
KINDS = ("early", "late")


def generator(script):
    return f"written by flow/scripts/views/{script} through scripts/build_views.py (make views)"


def corner_libraries(corner):
    if corner == "ss":
        files = flow_variable("SLOW_LIB_FILES")
    elif corner == "ff":
        files = flow_variable("FAST_LIB_FILES")
    else:
        files = flow_variable("TC_NLDM_LIB_FILES") + flow_variable("ADDITIONAL_LIBS")
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"{corner} libraries missing: {' '.join(missing)}")
    return files


def mend_clock_gates(path, folder):
    # The kit's ICG puts its rising CLK to GCLK arc in the default arc and
    # gives the falling one the condition ENA or SE. With SE held at 1 in
    # shift mode that condition is true, which switches the default arc off,
    # and the divided domains would lose their clock. A run-time copy drops
    # the condition, so both edges pass whenever the gate is open.
    if not path.endswith(".lib"):
        return path, 0
    with open(path) as handle:
        lines = handle.readlines()
    if not any(line.lstrip().startswith("cell (ICG") for line in lines):
        return path, 0
    kept = []
    mended = 0
    cell = ""
    pin = ""
    group = None
    for line in lines:
        text = line.strip()
        if group is not None:
            group.append(line)
            depth += line.count("{") - line.count("}")
            if depth == 0:
                texts = [part.strip() for part in group]
                if "timing_type : combinational_fall;" in texts and 'when : "(ENA) + (!ENA * SE)";' in texts:
                    group = [part for part in group if not part.strip().startswith(("when :", "sdf_cond :"))]
                    mended += 1
                kept.extend(group)
                group = None
            continue
        if text.startswith("cell ("):
            cell = text
        elif text.startswith("pin ("):
            pin = text
        if cell.startswith("cell (ICG") and pin.startswith("pin (GCLK)") and text == "timing () {":
            group = [line]
            depth = 1
            continue
        kept.append(line)
    copy = os.path.join(folder, os.path.basename(path))
    with open(copy, "w") as handle:
        handle.writelines(kept)
    return copy, mended


def session_libraries(corner, folder):
    files = []
    mended = 0
    for path in corner_libraries(corner):
        copy, count = mend_clock_gates(path, folder)
        files.append(copy)
        mended += count
    if not mended:
        raise CheckError(f"{corner}: no ICG arc mended in the kit's libraries")
    return files, mended


def view_sdc(mode, folder):
    # The copy leaves the input drivers out, since write_timing_model would
    # count the clock port's driver into every arc. The port loads and
    # derates stay as sign-off has them.
    source = os.path.join(ROOT, MODES[mode])
    with open(source) as handle:
        lines = handle.readlines()
    dropped = [line for line in lines if line.strip().startswith("set_driving_cell")]
    if not dropped:
        raise CheckError(f"{MODES[mode]} has no set_driving_cell line to leave out")
    copy = os.path.join(folder, f"qsmp_{mode}_view.sdc")
    with open(copy, "w") as handle:
        handle.writelines(line for line in lines if line not in dropped)
    return copy


def model_names():
    return [f"qsmp_{mode}_{corner}_{kind}" for mode, corner in MODELS for kind in KINDS]


def derate_factors(mode):
    # {(side, lib cell or None): factor} from the mode's set_timing_derate
    # lines, side min for -early and max for -late.
    source = os.path.join(ROOT, MODES[mode])
    factors = {}
    with open(source) as handle:
        for line in handle:
            text = line.strip()
            if not text.startswith("set_timing_derate"):
                continue
            match = re.match(r"set_timing_derate -(early|late) ([\d.]+)(.*)$", text)
            if not match:
                raise CheckError(f"{MODES[mode]}: cannot read '{text}'")
            side = "min" if match.group(1) == "early" else "max"
            rest = match.group(3).strip()
            cells = re.findall(r"\*/(\w+)", rest)
            if not rest:
                factors[(side, None)] = float(match.group(2))
            elif rest.startswith("-cell_delay") and cells:
                for cell in cells:
                    factors[(side, cell)] = float(match.group(2))
            else:
                raise CheckError(f"{MODES[mode]}: no rule for the derate '{text}'")
    for side in ("min", "max"):
        if (side, None) not in factors:
            raise CheckError(f"{MODES[mode]} has no global {'early' if side == 'min' else 'late'} derate")
    return factors


def port_loads(sdc):
    # set_load by port, from the constraints' own port lists.
    groups = {}
    loads = []
    with open(sdc) as handle:
        for line in handle:
            match = re.match(r"set (\w+) \[get_ports \{(.+)\}\]", line.strip())
            if match:
                groups[match.group(1)] = match.group(2).split()
            match = re.match(r"set_load ([\d.]+) (?:\$(\w+)|\[get_ports \{?([^}\]]+)\}?\])", line.strip())
            if match:
                patterns = groups[match.group(2)] if match.group(2) else match.group(3).split()
                loads.append((float(match.group(1)), patterns))
    if not loads:
        raise CheckError(f"{sdc} has no set_load")
    return loads


def load_of(port, loads):
    value = 0.0
    for load, patterns in loads:
        for pattern in patterns:
            if re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), port):
                value = load
    return value


def table_value(axis, values, load):
    # Linear between the two nearest points, and along the end segment
    # outside the axis, as OpenSTA reads a table.
    if axis is None or len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and load > axis[index + 1]:
        index += 1
    low, high = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (load - low) / (high - low)


def model_figures(records):
    # The session's figures by arc, in ps.
    figures = {}
    drivers = {}
    for fields in records:
        if fields[0] == "output":
            _, port, clock, edge, transition, side, value = fields
            figures[("output", port, clock, edge, transition, side)] = float(value)
        elif fields[0] == "input":
            _, port, clock, edge, kind, transition, value = fields
            figures[(kind, port, clock, edge, transition)] = float(value)
        elif fields[0] == "latency":
            _, clock, source, end, early, late = fields
            figures[("latency", clock, source, end, "min")] = float(early)
            figures[("latency", clock, source, end, "max")] = float(late)
        elif fields[0] == "driver":
            drivers.setdefault(fields[1], []).append(fields[2])
    return figures, drivers


def fit_library(raw, path, kind, figures, drivers, factors, loads, header):
    # Writes the early or the late library of the pair from the writer's
    # model. Setup, hold and clock tree arcs take the measured figures. Each
    # clock to output table is moved so that at the constraints' load it
    # gives the measured arrival of its side, and its slope is derated as the
    # driving cell is. Tables of transitions that no clock edge makes are
    # left out.
    side = "min" if kind == "early" else "max"
    with open(raw) as handle:
        lines = handle.readlines()
    kept = [header + "\n"]
    capacitance = {}
    port = related = timing = sense = None
    group = None
    dropped = []
    used = set()
    fitted = 0
    for line in lines:
        text = line.strip()
        if group is not None:
            group.append(line)
            depth += text.count("{") - text.count("}")
            if depth > 0:
                continue
            table = group
            group = None
            name = table[0].strip().split("(")[0]
            transition = "rise" if "rise" in name else "fall"
            if timing in ("rising_edge", "falling_edge"):
                edge = "rise" if timing == "rising_edge" else "fall"
                key = ("output", port, related, edge, transition, side)
                if key not in figures:
                    if key[:5] + ({"min": "max", "max": "min"}[side],) in figures:
                        raise CheckError(f"{port} has no {side} arrival after the {edge} edge of {related}, "
                                         f"only the other side")
                    dropped.append(f"{port} {edge} {transition} {name}")
                    continue
                used.add(key)
                if name.startswith("cell_"):
                    axis_line = next(entry for entry in table if entry.strip().startswith("index_1"))
                    values_line = next(entry for entry in table if entry.strip().startswith("values"))
                    axis = [float(value) for value in axis_line.split('"')[1].split(",")]
                    values = [float(value) for value in values_line.split('"')[1].split(",")]
                    load = load_of(port, loads) + capacitance[port]
                    cells = drivers.get(port, [])
                    if len(cells) != 1:
                        raise CheckError(f"{port} has {len(cells)} drivers")
                    factor = factors.get((side, cells[0]), factors[(side, None)])
                    anchor = table_value(axis, values, load)
                    moved = [figures[key] + factor * (value - anchor) for value in values]
                    indent = values_line[:len(values_line) - len(values_line.lstrip())]
                    table[table.index(values_line)] = indent + 'values("' + ",".join(f"{value:.5f}" for value in moved) + '");\n'
                    fitted += 1
            elif timing in ("min_clock_tree_path", "max_clock_tree_path"):
                source = transition
                if sense == "negative_unate":
                    source = "fall" if transition == "rise" else "rise"
                key = ("latency", port, source, transition, timing[:3])
                table = replace_scalar(table, figures, key, port)
                used.add(key)
                fitted += 1
            elif timing and timing.split("_")[0] in ("setup", "hold"):
                check, edge = timing.split("_")
                edge = "rise" if edge == "rising" else "fall"
                key = (check, port, related, edge, transition)
                table = replace_scalar(table, figures, key, port)
                used.add(key)
                fitted += 1
            kept.extend(table)
            continue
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
        elif text.startswith("library ("):
            line = line.replace(")", f"_{kind})", 1)
        if re.match(r"(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(", text) \
                and text.endswith("{"):
            group = [line]
            depth = 1
            continue
        kept.append(line)
    unused = [key for key in figures if key not in used and key[-1] not in ("min", "max")]
    unused += [key for key in figures if key not in used and key[-1] == side]
    if unused:
        raise CheckError(f"{len(unused)} measured figures have no arc in the model, first {' '.join(unused[0])}")
    with open(path, "w") as handle:
        handle.writelines(kept)
    return fitted, dropped


def replace_scalar(table, figures, key, port):
    if key not in figures:
        raise CheckError(f"no measured figure for the arc {' '.join(key)} of {port}")
    values_line = next(entry for entry in table if entry.strip().startswith("values"))
    indent = values_line[:len(values_line) - len(values_line.lstrip())]
    table[table.index(values_line)] = indent + f'values("{figures[key]:.5f}");\n'
    return table


def run_tool(tool, script, log, environment):
    env = dict(os.environ)
    env.update(environment)
    env.pop("QSMP_SCAN_FREE", None)
    command = [tool, "-no_init", "-no_splash", "-threads", "1", "-exit", script]
    began = time.time()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=env,
                                    timeout=TIMEOUT, cwd=ROOT)
    except FileNotFoundError:
        raise CheckError(f"{tool} is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{tool} ran past {TIMEOUT} s on {os.path.basename(script)} (log {log})")
    with open(log) as output:
        text = output.read()
    if result.returncode != 0:
        raise CheckError(f"{tool} stopped with exit {result.returncode} (log {log}):\n{tail(text)}")
    return tool_records(text, log), time.time() - began


def run_sessions(sessions):
    # Each session takes one thread, so at most four run at a time.
    results = {}
    errors = []
    with ThreadPoolExecutor(max_workers=THREADS) as pool:
        futures = {name: pool.submit(run_tool, *arguments) for name, arguments in sessions.items()}
        for name, future in futures.items():
            try:
                results[name] = future.result()
                print(f"{name}: {results[name][1]:.0f} s")
            except CheckError as error:
                errors.append(f"{name}: {error}")
    if errors:
        raise CheckError("\n".join(errors))
    return results


def prepend(path, line):
    with open(path) as handle:
        text = handle.read()
    with open(path, "w") as handle:
        handle.write(line + "\n" + text)


# The header names the corner as the model's own nominal conditions give it.
def corner_name(corner, model):
    with open(model) as handle:
        text = handle.read()
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)\s*;", text, re.M)
    temperature = re.search(r"^\s*nom_temperature\s*:\s*(-?[0-9.]+)\s*;", text, re.M)
    if not voltage or not temperature:
        raise CheckError(f"{model}: no nom_voltage or nom_temperature")
    return f"{corner.upper()}, {float(voltage.group(1)):.2f} V, {float(temperature.group(1)):g} C"


def build(results, views, work):
    began = time.time()
    for name in ("6_final.odb", "6_final.gds", "6_final.spef"):
        if not os.path.isfile(os.path.join(results, name)):
            raise CheckError(f"{name} missing in {results}")
    os.makedirs(views, exist_ok=True)
    for folder in ("logs", "liberty", "sdc"):
        os.makedirs(os.path.join(work, folder), exist_ok=True)
    odb = os.path.join(results, "6_final.odb")
    spef = os.path.join(results, "6_final.spef")

    # LIBRARIES
    libraries = {}
    for corner in ("ss", "tt", "ff"):
        folder = os.path.join(work, "liberty", corner)
        os.makedirs(folder, exist_ok=True)
        libraries[corner], mended = session_libraries(corner, folder)
        print(f"{corner}: {len(libraries[corner])} libraries, {mended} ICG arcs mended")
    print(f"libraries: {time.time() - began:.0f} s")

    # SESSIONS
    sessions = {}
    logs = os.path.join(work, "logs")
    sessions["abstract"] = ("openroad", os.path.join(FLOW_SCRIPTS, "abstract.tcl"), os.path.join(logs, "abstract.log"), {
        "QSMP_VIEW_ODB": odb,
        "QSMP_VIEW_LEF": os.path.join(views, "qsmp.lef"),
        "QSMP_VIEW_NETLIST": os.path.join(views, "qsmp.v"),
        "QSMP_VIEW_PHYSICAL": os.path.join(views, "qsmp_physical.v"),
    })
    for mode, source in MODES.items():
        sessions[f"sdc_{mode}"] = ("openroad", os.path.join(FLOW_SCRIPTS, "constraints.tcl"), os.path.join(logs, f"sdc_{mode}.log"), {
            "QSMP_VIEW_SLOW_LIBS": " ".join(libraries["ss"]),
            "QSMP_VIEW_FAST_LIBS": " ".join(libraries["ff"]),
            "QSMP_VIEW_ODB": odb,
            "QSMP_VIEW_SPEF": spef,
            "QSMP_VIEW_SOURCE_SDC": os.path.join(ROOT, source),
            "QSMP_VIEW_SDC": os.path.join(views, f"qsmp_{mode}.sdc"),
        })
    models = os.path.join(work, "models")
    os.makedirs(models, exist_ok=True)
    for mode, corner in MODELS:
        name = f"qsmp_{mode}_{corner}"
        sessions[name] = ("openroad", os.path.join(FLOW_SCRIPTS, "timing_model.tcl"), os.path.join(logs, f"{name}.log"), {
            "QSMP_VIEW_LIBS": " ".join(libraries[corner]),
            "QSMP_VIEW_ODB": odb,
            "QSMP_VIEW_SPEF": spef,
            "QSMP_VIEW_SDC": view_sdc(mode, os.path.join(work, "sdc")),
            "QSMP_VIEW_LIBRARY": name,
            "QSMP_VIEW_MODEL": os.path.join(models, f"{name}.lib"),
        })

    # Models of an earlier naming or build would be taken for views.
    for stale in sorted(glob.glob(os.path.join(views, "qsmp_*.lib"))):
        os.remove(stale)
        print(f"removed {stale}")
    records = run_sessions(sessions)

    # COPIES AND GENERATOR LINES
    shutil.copyfile(os.path.join(results, "6_final.gds"), os.path.join(views, "qsmp.gds"))
    shutil.copyfile(spef, os.path.join(views, "qsmp.spef"))
    prepend(os.path.join(views, "qsmp.lef"), f"# qsmp abstract, {generator('abstract.tcl')}")

    # EARLY AND LATE MODELS
    for mode, corner in MODELS:
        name = f"qsmp_{mode}_{corner}"
        model = os.path.join(models, f"{name}.lib")
        figures, drivers = model_figures(records[name][0])
        factors = derate_factors(mode)
        loads = port_loads(os.path.join(ROOT, MODES[mode]))
        for kind in KINDS:
            header = (f"/* qsmp timing model, {kind} library of {mode} mode at {corner_name(corner, model)}, "
                      f"{generator('timing_model.tcl')} */")
            fitted, dropped = fit_library(model, os.path.join(views, f"{name}_{kind}.lib"),
                                          kind, figures, drivers, factors, loads, header)
            ports = sorted({entry.split()[0] for entry in dropped})
            print(f"{name}_{kind}: {fitted} tables fitted, {len(dropped)} of transitions that no clock edge makes "
                  f"left out at {' '.join(ports) or 'no port'}")
    print(f"views in {views}: {time.time() - began:.0f} s")


def main():
    parser = argparse.ArgumentParser(description="Hand-off views of qsmp from the final database")
    parser.add_argument("results", help="results folder of the flow")
    parser.add_argument("views", help="folder for the views")
    parser.add_argument("--work", help="folder for logs and run-time copies")
    options = parser.parse_args()
    results = os.path.abspath(options.results)
    views = os.path.abspath(options.views)
    work = os.path.abspath(options.work or views + "_work")
    try:
        build(results, views, work)
    except CheckError as error:
        print(f"build_views: FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
