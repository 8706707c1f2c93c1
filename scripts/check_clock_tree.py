#!/usr/bin/env python3

import argparse

import clocks
from checklib import Check, CheckError, results_folder, work_folder

# The divided clocks' budget includes their gate, so every latency counts from the clock port.
INSERTION_PS = {"clk_core": 350.0, "clk_div2": 420.0, "clk_div4": 420.0}
SKEW_PS = 80.0
SOURCES = {"clk_core": "clk_core", "clk_div2": "clk_core", "clk_div4": "clk_core", "clk_ring": "clk_ring"}


def measure(check):
    parser = argparse.ArgumentParser(description="Insertion delay and skew of each clock domain")
    clocks.add_options(parser)
    options = parser.parse_args()
    results = results_folder(options.results)
    work = work_folder(options.work, "clock_tree")
    corners = clocks.measure_corners(check, results, options, work)

    misses = []
    for corner, data in corners.items():
        misses += clocks.tree_problems(data, corner)
        check.read(f"{corner}: {len(data['sinks'])} register clock pins, {len(data['gates'])} clock gates left out")
        for clock, source in SOURCES.items():
            sinks = [sink for sink in data["sinks"] if sink["clock"] == clock]
            if not sinks:
                misses.append(f"{corner}: no register clock pin of {clock}")
                continue
            if source not in data["ports"]:
                raise CheckError(f"{corner}: no arrival at port {source}")
            origin = data["ports"][source][0]
            latest = max(sinks, key=lambda sink: sink["late"])
            earliest = min(sinks, key=lambda sink: sink["late"])
            insertion = latest["late"] - origin
            skew = latest["late"] - earliest["late"]
            entry = max((late for _, late in data["entries"].get(source, [])), default=origin) - origin
            print(f"{corner} {clock}: {len(sinks)} sinks, {entry:.1f} ps from port {source} to its loads, latency {earliest['late'] - origin:.1f} to {insertion:.1f} ps "
                  f"from port {source}, skew {skew:.1f} ps ({earliest['pin']} to {latest['pin']})")
            check.figure(f"insertion_{corner}_{clock}_ps", f"{insertion:.1f}")
            check.figure(f"skew_{corner}_{clock}_ps", f"{skew:.1f}")
            limit = INSERTION_PS.get(clock)
            if limit is not None and insertion > limit:
                misses.append(f"{corner}: {clock} insertion delay {insertion:.1f} ps at {latest['pin']}, "
                              f"above the specification's {limit:.0f} ps")
            if skew > SKEW_PS:
                misses.append(f"{corner}: {clock} skew {skew:.1f} ps, above the specification's {SKEW_PS:.0f} ps")
        others = sorted({sink["clock"] for sink in data["sinks"]} - set(SOURCES))
        if others:
            check.note(f"{corner}: sinks of {', '.join(others)} are not judged")
    return misses


if __name__ == "__main__":
    Check("check_clock_tree").run(measure)
