import os

from checklib import (ROOT, SCRIPTS, CheckError, finish_openroad, flow_variable, library_files, pick_database,
                      spef_for, start_openroad, tool_records)

STAGES = ["6_final.odb", "4_cts.odb"]
LARGEST_LEAF = 200          # more sinks on one clock net mean that no tree was built
PATH_LIMIT = 5000


def add_options(parser):
    parser.add_argument("results", nargs="?")
    parser.add_argument("--odb", help="a database with a built clock tree (default: 6_final.odb, else 4_cts.odb)")
    parser.add_argument("--spef", help="parasitics of a final database, for both corners")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "qsmp_func.sdc"))
    parser.add_argument("--work")


def measure_corners(check, results, options, work, pairs=()):
    database = pick_database(results, STAGES, options.odb)
    check.read(f"database {database}, constraints {options.sdc}")
    set_rc = flow_variable("SET_RC_TCL")[0]
    sessions = {}
    for corner in ("ss", "ff"):
        spef = spef_for(results, database, corner, options.spef)
        environment = {
            "QSMP_LIBS": " ".join(library_files(corner)),
            "QSMP_ODB": database,
            "QSMP_SDC": options.sdc,
            "QSMP_SPEF": spef or "",
            "QSMP_SET_RC": set_rc,
            "QSMP_PAIRS": " ".join(f"{launch}:{capture}" for launch, capture in pairs),
            "QSMP_PATH_LIMIT": str(PATH_LIMIT),
        }
        log = os.path.join(work, f"clock_arrivals_{corner}.log")
        check.read(f"{corner}: {'SPEF ' + spef if spef else 'parasitics estimated from placement with ' + set_rc}")
        sessions[corner] = (start_openroad(os.path.join(SCRIPTS, "clock_arrivals.tcl"), log, environment), log)
    found = {}
    for corner, ((process, output), log) in sessions.items():
        text = finish_openroad(process, output, log, timeout=3600)
        found[corner] = parse(tool_records(text, log), log)
    return found


def parse(records, log):
    data = {"ports": {}, "entries": {}, "sinks": [], "unclocked": [], "gates": [], "paths": [], "counts": {},
            "parasitics": None}
    for record in records:
        kind = record[0]
        if kind == "parasitics" and len(record) == 2:
            data["parasitics"] = record[1]
        elif kind == "port" and len(record) == 4:
            data["ports"][record[1]] = (float(record[2]), float(record[3]))
        elif kind == "entry" and len(record) == 5:
            data["entries"].setdefault(record[1], []).append((record[2], float(record[3])))
        elif kind == "sink" and len(record) == 7:
            data["sinks"].append({"pin": record[1], "cell": record[2], "clock": record[3],
                                  "late": float(record[4]), "early": float(record[5]), "driver": record[6]})
        elif kind == "unclocked" and len(record) == 3:
            data["unclocked"].append((record[1], record[2]))
        elif kind == "gate" and len(record) == 3:
            data["gates"].append(record[1])
        elif kind == "path" and len(record) == 7:
            data["paths"].append({"launch": record[1], "capture": record[2], "side": record[3],
                                  "start": record[4], "end": record[5], "capture_pin": record[6]})
        elif kind == "paths" and len(record) == 5:
            data["counts"][(record[1], record[2])] = (int(record[3]), int(record[4]))
        else:
            raise CheckError(f"unparsed record in {log}: {' '.join(record)}")
    if not data["sinks"]:
        raise CheckError(f"no register clock pin was reached by a clock (log {log})")
    return data


def tree_problems(data, corner):
    problems = []
    leaves = {}
    for sink in data["sinks"]:
        leaves[sink["driver"]] = leaves.get(sink["driver"], 0) + 1
    driver, largest = max(leaves.items(), key=lambda item: item[1])
    if largest > LARGEST_LEAF:
        problems.append(f"{corner}: {largest} clock pins hang on one net driven by {driver}, so no clock tree is built")
    for pin, cell in data["unclocked"]:
        if not pin.startswith("spare_"):
            problems.append(f"{corner}: no clock reaches {pin} ({cell})")
    return problems
