#!/usr/bin/env python3

import argparse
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
CORNER_NAMES = {"ss": "SS, 0.63 V, 100 C", "tt": "TT, 0.70 V, 0 C", "ff": "FF, 0.77 V, 25 C"}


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


def view_sdc(mode, folder, kind):
    # Every copy leaves the input drivers out, since write_timing_model would
    # count the clock port's driver into every arc. The models' copy leaves
    # the port loads out too, since the model adds the load of its table to
    # a clock-to-output that already holds the constraints' load.
    source = os.path.join(ROOT, MODES[mode])
    with open(source) as handle:
        lines = handle.readlines()
    left_out = ("set_driving_cell", "set_load") if kind == "model" else ("set_driving_cell",)
    dropped = [line for line in lines if line.strip().startswith(left_out)]
    for command in left_out:
        if not any(line.strip().startswith(command) for line in dropped):
            raise CheckError(f"{MODES[mode]} has no {command} line to leave out")
    copy = os.path.join(folder, f"qsmp_{mode}_{kind}.sdc")
    with open(copy, "w") as handle:
        handle.writelines(line for line in lines if line not in dropped)
    return copy


def drop_clock_tables(path, edges):
    # Keeps, in the arcs of a clock output, only the transitions that the
    # clock really makes after that edge.
    with open(path) as handle:
        lines = handle.readlines()
    kept = []
    port = None
    related = kind = None
    group = None
    dropped = 0
    for line in lines:
        text = line.strip()
        match = re.match(r'pin\("(.+)"\) \{$', text)
        if match:
            port = match.group(1)
        elif text.startswith("related_pin :"):
            related = text.split('"')[1]
        elif text.startswith("timing_type :"):
            kind = text.split(":")[1].strip(" ;")
        if group is None and port in edges and text.endswith("{") and text.split("(")[0] in (
                "cell_rise", "cell_fall", "rise_transition", "fall_transition"):
            transition = "rise" if "rise" in text.split("(")[0] else "fall"
            group = [line]
            depth = 1
            keep = (related, kind, transition) in edges[port]
            continue
        if group is not None:
            group.append(line)
            depth += line.count("{") - line.count("}")
            if depth == 0:
                if keep:
                    kept.extend(group)
                else:
                    dropped += 1
                group = None
            continue
        kept.append(line)
    with open(path, "w") as handle:
        handle.writelines(kept)
    return dropped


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
    for mode, corner in MODELS:
        name = f"qsmp_{mode}_{corner}"
        sessions[name] = ("openroad", os.path.join(FLOW_SCRIPTS, "timing_model.tcl"), os.path.join(logs, f"{name}.log"), {
            "QSMP_VIEW_LIBS": " ".join(libraries[corner]),
            "QSMP_VIEW_ODB": odb,
            "QSMP_VIEW_SPEF": spef,
            "QSMP_VIEW_SDC": view_sdc(mode, os.path.join(work, "sdc"), "model"),
            "QSMP_VIEW_LIBRARY": name,
            "QSMP_VIEW_MODEL": os.path.join(views, f"{name}.lib"),
        })
    records = run_sessions(sessions)

    # COPIES AND GENERATOR LINES
    shutil.copyfile(os.path.join(results, "6_final.gds"), os.path.join(views, "qsmp.gds"))
    shutil.copyfile(spef, os.path.join(views, "qsmp.spef"))
    prepend(os.path.join(views, "qsmp.lef"), f"# qsmp abstract, {generator('abstract.tcl')}")
    for mode, corner in MODELS:
        name = f"qsmp_{mode}_{corner}"
        edges = {}
        for fields in records[name][0]:
            if fields[0] == "clock_output":
                edges.setdefault(fields[1], set()).add(tuple(fields[2:5]))
        dropped = drop_clock_tables(os.path.join(views, f"{name}.lib"), edges)
        print(f"{name}: {dropped} tables of transitions that no clock edge makes left out at {' '.join(sorted(edges))}")
        prepend(os.path.join(views, f"{name}.lib"),
                f"/* qsmp timing model, {mode} mode at {CORNER_NAMES[corner]}, {generator('timing_model.tcl')} */")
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
