#!/usr/bin/env python3

import os
import re
import subprocess
import sys
import tempfile

START_BAND = 0.015          # start utilization within 1.5 points of the plan's
PLACED_RANGE = (0.50, 0.70)
ASPECT_TOLERANCE = 0.005
CHAINS = 8
PIN_SIDES = [
    (r"adc_", "west"),
    (r"east_|clk_east$", "east"),
    (r"ring_|clk_ring$|rst_ring_n$", "north"),
    (r"clk_core$|rst_core_n$|scan_", "south"),
]

USAGE = "usage: check_floorplan.py PLACED.odb CONFIG.mk"

DUMP = r"""
read_db $database
set block [ord::get_db_block]
proc um {value} { return [format %.4f [ord::dbu_to_microns $value]] }
proc box {b} { return "[um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]" }
puts "die [box [$block getDieArea]]"
puts "core [box [$block getCoreArea]]"
foreach name {qsmp_synth_cell_area qsmp_synth_macro_area} {
  set property [odb::dbDoubleProperty_find $block $name]
  if {$property != "NULL"} { puts "property $name [$property getValue]" }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts "macro [$master getName] [$inst getOrient] [$inst getPlacementStatus] [box [$inst getBBox]] [$inst getName]"
  } else {
    puts "cell [$master getType] [box [$inst getBBox]]"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] { puts "pin [$bterm getName] [box $shape]" }
  }
}

# Each step follows the net through buffers and inverters to the next
# scan element: the SI of a scan flop or the D of a lockup latch.
proc next_element {net} {
  set queue [list $net]
  set found {}
  for {set i 0} {$i < [llength $queue] && $i < 64} {incr i} {
    foreach iterm [[lindex $queue $i] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $cell] && $pin == "SI"} {
        lappend found [list $inst QN 1]
      } elseif {[string match DLL* $cell] && $pin == "D"} {
        lappend found [list $inst Q 0]
      } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] != "NULL"} { lappend queue [$out getNet] }
        }
      }
    }
  }
  return $found
}
proc reaches_port {net port} {
  set queue [list $net]
  for {set i 0} {$i < [llength $queue] && $i < 64} {incr i} {
    set current [lindex $queue $i]
    foreach bterm [$current getBTerms] { if {[$bterm getName] == $port} { return 1 } }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] != "NULL"} { lappend queue [$out getNet] }
        }
      }
    }
  }
  return 0
}
for {set chain 0} {$chain < 64} {incr chain} {
  set in [$block findBTerm "scan_in\[$chain\]"]
  if {$in == "NULL"} break
  set net [$in getNet]
  set flops 0
  set latches 0
  set status open
  while {$net != "NULL" && $flops < 100000} {
    if {[reaches_port $net "scan_out\[$chain\]"]} { set status closed; break }
    set next [next_element $net]
    if {[llength $next] == 0} { set status "broken"; break }
    if {[llength $next] > 1} { set status "branching"; break }
    lassign [lindex $next 0] inst output is_flop
    if {$is_flop} { incr flops } else { incr latches }
    set net [[$inst findITerm $output] getNet]
  }
  puts "chain $chain $status $flops $latches"
}
"""


def fail(messages, text):
    messages.append(text)


def read_config(path):
    values = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    if len(sys.argv) != 3:
        sys.exit(USAGE)
    database, config_path = sys.argv[1:]
    for path in (database, config_path):
        if not os.path.isfile(path):
            sys.exit(f"check_floorplan: FAIL: {path} does not exist")
    config = read_config(config_path)
    misses = []

    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write("set database {%s}\n" % os.path.abspath(database))
        script.write(DUMP)
    try:
        result = subprocess.run(
            ["openroad", "-no_init", "-no_splash", "-exit", script.name],
            capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        sys.exit(f"check_floorplan: FAIL: openroad did not run: {error}")
    finally:
        os.unlink(script.name)
    if result.returncode != 0:
        sys.exit(f"check_floorplan: FAIL: openroad stopped ({result.returncode}):\n{result.stderr[-2000:]}")

    die = core = None
    properties, macros, cells, pins, chains = {}, [], [], {}, []
    for line in result.stdout.splitlines():
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "die":
            die = [float(v) for v in fields[1:5]]
        elif kind == "core":
            core = [float(v) for v in fields[1:5]]
        elif kind == "property":
            properties[fields[1]] = float(fields[2])
        elif kind == "macro":
            macros.append({"master": fields[1], "orient": fields[2], "status": fields[3],
                           "box": [float(v) for v in fields[4:8]], "name": fields[8]})
        elif kind == "cell":
            cells.append((fields[1], [float(v) for v in fields[2:6]]))
        elif kind == "pin":
            pins.setdefault(fields[1], []).append([float(v) for v in fields[2:6]])
        elif kind == "chain":
            chains.append((int(fields[1]), " ".join(fields[2:-2]), int(fields[-2]), int(fields[-1])))
    if die is None or core is None or not macros or not cells or not pins:
        sys.exit("check_floorplan: FAIL: the database dump is incomplete")

    # OUTLINE AND UTILIZATION
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    aspect = float(config.get("QSMP_DIE_ASPECT", "0"))
    if aspect <= 0 or abs(die_width / die_height / aspect - 1.0) > ASPECT_TOLERANCE:
        fail(misses, f"die is {die_width:.3f} by {die_height:.3f} um, not {aspect}:1")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in macros)
    target = float(config.get("QSMP_START_UTILIZATION", "0"))
    if "qsmp_synth_cell_area" not in properties:
        fail(misses, "database has no synthesized area (floorplan_size.tcl did not run)")
    else:
        start = (properties["qsmp_synth_cell_area"] + properties["qsmp_synth_macro_area"]) / core_area
        if abs(start - target) > START_BAND:
            fail(misses, f"core sized at {100 * start:.1f}% of synthesized area, plan {100 * target:.0f}%")
    placed_area = sum((b[2] - b[0]) * (b[3] - b[1]) for kind, b in cells if kind != "CORE_SPACER")
    placed = (placed_area + macro_area) / core_area
    if not PLACED_RANGE[0] <= placed <= PLACED_RANGE[1]:
        fail(misses, f"placed utilization {100 * placed:.1f}% outside "
                     f"{100 * PLACED_RANGE[0]:.0f} to {100 * PLACED_RANGE[1]:.0f}%")

    # MACROS
    halo_x = float(config.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(config.get("MACRO_ROWS_HALO_Y", "0"))
    tables = [m for m in macros if m["master"] == "fakeram7_64x21"]
    banks = [m for m in macros if m["master"] == "fakeregfile_128x64"]
    if len(tables) < 8 or len(banks) != 8:
        fail(misses, f"{len(tables)} coefficient tables and {len(banks)} histogram banks")
    for macro in macros:
        box = macro["box"]
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            fail(misses, f"{macro['name']} lies outside the core")
        if macro["status"] not in ("FIRM", "LOCKED"):
            fail(misses, f"{macro['name']} is not fixed ({macro['status']})")
        keep_out = [box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y]
        intruders = sum(1 for kind, cell in cells
                        if kind not in ("CORE_WELLTAP", "ENDCAP") and overlaps(cell, keep_out))
        if intruders:
            fail(misses, f"{intruders} cells inside the halo of {macro['name']}")
    for table in tables:
        if table["orient"] != "R0":
            fail(misses, f"table {table['name']} is {table['orient']}, not R0")
    for bank in banks:
        if bank["orient"] not in ("MY", "R0"):
            fail(misses, f"bank {bank['name']} is {bank['orient']}")
    mirrored = [b for b in banks if b["orient"] == "MY"]
    upright = [b for b in banks if b["orient"] == "R0"]
    for bank in mirrored:
        partners = [b for b in upright
                    if abs(b["box"][1] - bank["box"][1]) < 0.01 and 0 < b["box"][0] - bank["box"][2] < 30]
        if len(partners) != 1:
            fail(misses, f"bank {bank['name']} (MY) has no R0 partner facing it from the east")
    if len(mirrored) != len(upright):
        fail(misses, f"{len(mirrored)} MY banks against {len(upright)} R0 banks")

    # PINS
    for name, shapes in sorted(pins.items()):
        sides = set()
        for shape in shapes:
            if shape[0] <= die[0] + 0.001:
                sides.add("west")
            if shape[2] >= die[2] - 0.001:
                sides.add("east")
            if shape[1] <= die[1] + 0.001:
                sides.add("south")
            if shape[3] >= die[3] - 0.001:
                sides.add("north")
        for pattern, side in PIN_SIDES:
            if re.match(pattern, name):
                if sides != {side}:
                    fail(misses, f"pin {name} is on {sorted(sides) or 'no edge'}, not {side}")
                break
    for name in ("VDD", "VSS"):
        pins.pop(name, None)
    unruled = [n for n in pins if not any(re.match(p, n) for p, _ in PIN_SIDES)]
    if unruled:
        fail(misses, f"pins without a side rule: {' '.join(unruled[:5])}")

    # SCAN CHAINS
    if len(chains) != CHAINS:
        fail(misses, f"{len(chains)} scan chains, not {CHAINS}")
    for chain, status, flops, latches in chains:
        if status != "closed" or flops == 0:
            fail(misses, f"scan chain {chain} is {status} after {flops} flops, {latches} lockup latches")
    lengths = [flops for _, _, flops, _ in chains]
    if lengths and max(lengths) - min(lengths) > 1:
        fail(misses, f"scan chains unbalanced: {min(lengths)} to {max(lengths)} flops")

    # ROUTING LAYERS
    layers = {f"M{n}": n for n in range(1, 10)}
    low = layers.get(config.get("MIN_ROUTING_LAYER", ""), 0)
    high = layers.get(config.get("MAX_ROUTING_LAYER", ""), 0)
    if not (1 <= low <= high == 7):
        fail(misses, f"signal routing {config.get('MIN_ROUTING_LAYER')} to "
                     f"{config.get('MAX_ROUTING_LAYER')}, not within M1 to M7 up to M7")

    print(f"die {die_width:.3f} x {die_height:.3f} um, placed utilization {100 * placed:.1f}%, "
          f"{len(macros)} macros, chains {lengths}")
    if misses:
        for miss in misses:
            print(f"check_floorplan: FAIL: {miss}")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
