#!/usr/bin/env python3

import argparse
import os
import re

from checklib import Check, CheckError, SCRIPTS, pick_database, results_folder, run_openroad, tool_records, work_folder

LIMIT_PCT = 25.0
STAGES = ["6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb"]
EXCLUDED_KINDS = {"CORE_SPACER": "fill and decap", "CORE_WELLTAP": "tap", "BLOCK": "macro"}
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def measure(check):
    parser = argparse.ArgumentParser(description="SLVT share of the placed cells")
    parser.add_argument("results", nargs="?")
    parser.add_argument("--odb")
    parser.add_argument("--work")
    options = parser.parse_args()
    results = results_folder(options.results)
    database = pick_database(results, STAGES, options.odb)
    work = work_folder(options.work, "slvt")
    check.read(f"database {database}")

    log = os.path.join(work, "cell_masters.log")
    text = run_openroad(os.path.join(SCRIPTS, "cell_masters.tcl"), log, {"QSMP_ODB": database}, timeout=600)
    records = tool_records(text, log)

    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    excluded = {}
    unplaced = 0
    for record in records:
        if record[0] != "master" or len(record) != 5:
            raise CheckError(f"unparsed record {' '.join(record)}")
        master, kind, placed, count = record[1], record[2], record[3], int(record[4])
        if kind in EXCLUDED_KINDS or kind.startswith("ENDCAP"):
            reason = EXCLUDED_KINDS.get(kind, "end cap")
            excluded[reason] = excluded.get(reason, 0) + count
            continue
        if placed != "placed":
            unplaced += count
            continue
        match = re.match(r"^\w+_ASAP7_75t_(SL|SRAM|L|R)$", master)
        if not match:
            raise CheckError(f"cell master {master} has no ASAP7 threshold-voltage suffix")
        counts[FLAVOURS[match.group(1)]] += count
    total = sum(counts.values())
    if total == 0:
        raise CheckError("the database holds no placed standard cell")

    share = 100.0 * counts["SLVT"] / total
    check.read(f"{total} placed cells: " + ", ".join(f"{name} {count}" for name, count in counts.items()))
    check.note("left out: " + (", ".join(f"{count} {reason}" for reason, count in sorted(excluded.items())) or "nothing"))
    check.figure("slvt_share_pct", f"{share:.2f}")

    misses = []
    if unplaced:
        misses.append(f"{unplaced} standard cells are not placed")
    if share > LIMIT_PCT:
        misses.append(f"SLVT share {share:.2f}% of {total} cells is above the specification's {LIMIT_PCT:.0f}%")
    return misses


if __name__ == "__main__":
    Check("check_slvt").run(measure)
