import re
import sys
from collections import Counter

import odb

STAGES = ["1_synth", "2_1_floorplan", "3_3_place_gp", "3_4_place_resized", "4_1_cts",
          "5_1_grt_pre_eco", "5_1_grt_eco_func", "5_1_grt_eco_shift", "5_2_route", "5_route_slew", "6_final"]
CLASSES = [
    ("hold repair", r"hold\d+"),
    ("clock tree", r"(clkbuf|clkload|clk_core_root_buffer|clk_core_trunk_buffer|crossing_delay|clk_east_delay).*"),
    ("port buffers", r"(input|output)\d+"),
    ("scan port buffers", r"scan_out_.*_buffer"),
    ("lockup latches", r"scan_lockup.*"),
    ("placement repair", r"(place|wire|rebuffer|split|clone|gain|load_slew)\d*.*"),
    ("transition repair", r"eco_slew_\d+"),
]
ORDER = ["synthesized", "scan flops"] + [name for name, _ in CLASSES] + ["tie cells", "spare cells", "other", "placed",
                                                                       "taps and end caps", "fill"]


def classify(inst, synthesized):
    master = inst.getMaster().getName()
    if inst.getMaster().isBlock():
        return "macro"
    if master.startswith(("FILLER", "DECAP")):
        return "fill"
    if master.startswith("TAPCELL"):
        return "taps and end caps"
    if inst.getName().startswith("spare_"):
        return "spare cells"
    if master.startswith("TIE"):
        return "tie cells"
    base = inst.getName().split("/")[-1]
    for name, pattern in CLASSES:
        if re.fullmatch(pattern, base):
            return name
    if inst.getName() in synthesized:
        return "scan flops" if master.startswith("SDF") else "synthesized"
    return "other"


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def main():
    results, report = sys.argv[1], sys.argv[2]
    synthesized = {inst.getName() for inst in read(f"{results}/1_synth.odb").getInsts()}
    counts = {}
    for stage in STAGES:
        block = read(f"{results}/{stage}.odb")
        counts[stage] = Counter(classify(inst, synthesized) for inst in block.getInsts())
        counts[stage]["placed"] = sum(value for key, value in counts[stage].items()
                                      if key not in ("macro", "fill", "taps and end caps"))
    with open(report, "w") as out:
        out.write(f"{'class':20s}" + "".join(f"{stage:>19s}" for stage in STAGES) + "\n")
        for key in ORDER:
            out.write(f"{key:20s}" + "".join(f"{counts[stage][key]:19d}" for stage in STAGES) + "\n")
    print(open(report).read())
    if any(counts[stage]["other"] for stage in STAGES):
        sys.exit("cells of no known class")


main()
