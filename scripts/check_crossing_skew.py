#!/usr/bin/env python3

import argparse
import os

import clocks
from checklib import Check, CheckError, results_folder, work_folder

LIMIT_PS = 80.0             # the specification's crossing skew
TRIM_PS = 40.0              # the flow's trim target
PAIRS = [("clk_core", "clk_div2"), ("clk_div2", "clk_core"), ("clk_core", "clk_div4"), ("clk_div4", "clk_core")]
REPORTED = 20


def measure(check):
    parser = argparse.ArgumentParser(description="Clock skew at the flops of every crossing path")
    clocks.add_options(parser)
    options = parser.parse_args()
    results = results_folder(options.results)
    work = work_folder(options.work, "crossing_skew")
    report = os.path.join(work, "crossing_skew.rpt")
    if os.path.exists(report):
        os.unlink(report)
    corners = clocks.measure_corners(check, results, options, work, PAIRS)

    misses = []
    rows = []
    worst_overall = 0.0
    for corner, data in corners.items():
        misses += clocks.tree_problems(data, corner)
        arrivals = {(sink["pin"], sink["clock"]): sink["late"] for sink in data["sinks"]}
        for launch, capture in PAIRS:
            if (launch, capture) not in data["counts"]:
                raise CheckError(f"{corner}: no path count for {launch} to {capture}")
            count, ports = data["counts"][(launch, capture)]
            if count >= clocks.PATH_LIMIT:
                misses.append(f"{corner}: {launch} to {capture} has {count} paths or more, past the enumeration limit")
            pairs = {}
            for path in data["paths"]:
                if (path["launch"], path["capture"]) != (launch, capture):
                    continue
                start = (path["start"], launch)
                end = (path["capture_pin"], capture)
                if start not in arrivals or end not in arrivals:
                    misses.append(f"{corner}: no clock arrival for {path['start']} or {path['capture_pin']}")
                    continue
                skew = arrivals[end] - arrivals[start]
                pairs[(path["start"], path["capture_pin"])] = (skew, arrivals[start], arrivals[end], path["end"])
            if not pairs:
                check.note(f"{corner}: no register-to-register path from {launch} to {capture} "
                           f"({ports} paths start or end at a port)")
                continue
            (start, end), (skew, launch_ps, capture_ps, _) = max(pairs.items(), key=lambda item: abs(item[1][0]))
            print(f"{corner} {launch} to {capture}: {len(pairs)} flop pairs from {count - ports} paths "
                  f"({ports} more start or end at a port), "
                  f"worst skew {skew:+.1f} ps ({start} at {launch_ps:.1f}, {end} at {capture_ps:.1f})")
            check.figure(f"crossing_skew_{corner}_{launch}_{capture}_ps", f"{skew:.1f}")
            worst_overall = max(worst_overall, abs(skew))
            for (first, last), (value, first_ps, last_ps, _) in pairs.items():
                rows.append((abs(value), corner, launch, capture, value, first, first_ps, last, last_ps))
            if abs(skew) > LIMIT_PS:
                misses.append(f"{corner}: skew {skew:+.1f} ps from {launch} to {capture} ({start} to {end}), "
                              f"above the specification's {LIMIT_PS:.0f} ps")
            elif abs(skew) > TRIM_PS:
                check.note(f"{corner}: skew {skew:+.1f} ps from {launch} to {capture} is above the {TRIM_PS:.0f} ps trim target")

    # WORST PATHS
    rows.sort(key=lambda row: row[0], reverse=True)
    with open(report, "w") as output:
        output.write("Crossing skew, capture minus launch clock arrival (late, ps), worst first\n\n")
        output.write(f"{'corner':6} {'launch':9} {'capture':9} {'skew':>8} {'launch ps':>10} {'capture ps':>10}  launch clock pin / capture clock pin\n")
        for _, corner, launch, capture, skew, start, launch_ps, end, capture_ps in rows[:REPORTED]:
            output.write(f"{corner:6} {launch:9} {capture:9} {skew:+8.1f} {launch_ps:10.1f} {capture_ps:10.1f}  {start} / {end}\n")
    check.unread("paths between clk_div2 and clk_div4, and paths that start or end at a port")
    check.read(f"{len(rows)} launch and capture pairs; the worst {min(REPORTED, len(rows))} are in {report}")
    check.figure("crossing_skew_ps", f"{worst_overall:.1f}")
    if not rows:
        misses.append("no crossing path was found between clk_core and the divided clocks")
    return misses


if __name__ == "__main__":
    Check("check_crossing_skew").run(measure)
