#!/usr/bin/env python3

import argparse
import os
import random

import rtlsim
from checklib import SCRIPTS, Check, CheckError, work_folder

# Minimum reset lengths from the interface document, section "Resets"
CORE_RESET_CYCLES = 100     # 100 ns of rst_core_n low
RING_RESET_CYCLES = 4       # 80 ns of rst_ring_n low
CORE_CYCLES = 8000
RING_CYCLES = CORE_CYCLES // 20
ADC_FROM = 700              # core cycle of the first valid ADC word, after the table writes act
INVALID_EVERY = 613         # an invalid ADC word now and then
SEED = 7

# Every lane reads row 32 of both tables while theta stays at its reset value
# of 2.0 (zero step and gains). The kit's table model ORs a write into the
# old row, so only an all-ones word turns an unknown row into a known one.
PACKETS = [
    (12, "write", 0x1420, 0x001FFFFF),   # COEF broadcast, table 0, row 32
    (22, "write", 0x1460, 0x001FFFFF),   # COEF broadcast, table 1, row 32
    (32, "write", 0x0200, 0x00000001),   # EXT_CTRL enable
    (42, "read", 0x0000, 0),             # ID
    (52, "read", 0x0102, 0),             # THETA
    (300, "read", 0x0302, 0),            # ENTROPY
    (320, "write", 0x0202, 0x00000003),  # ALARM clear
    (330, "read", 0x0202, 0),            # ALARM
]


def adc_word(rng):
    def word(n):
        return (1 if n >= ADC_FROM and n % INVALID_EVERY else 0), rng.getrandbits(40)
    return word


def measure(check):
    parser = argparse.ArgumentParser(description="Four-state RTL run from an all-X start")
    parser.add_argument("--work")
    parser.add_argument("--core-reset", type=int, default=CORE_RESET_CYCLES,
                        help="core cycles of rst_core_n low (default: the minimum)")
    options = parser.parse_args()
    work = work_folder(options.work, "reset_x")

    core_reset = options.core_reset
    rtlsim.write_stimulus(work, CORE_CYCLES, core_reset, adc_word(random.Random(SEED)),
                          RING_CYCLES, RING_RESET_CYCLES, PACKETS)

    # The core side is judged from the first core edge that samples rst_core_n high, the ring side
    # from the first ring edge that samples rst_ring_n high.
    core_from_ps = core_reset * 1000 + 500
    ring_from_ps = RING_RESET_CYCLES * 20000 + 10000
    arguments = [f"+core_cycles={CORE_CYCLES}", f"+ring_cycles={RING_CYCLES}",
                 f"+core_from_ps={core_from_ps}", f"+ring_from_ps={ring_from_ps}"]
    stdout, code, log = rtlsim.run(work, os.path.join(SCRIPTS, "reset_x_tb.sv"), "reset_x_tb", arguments, 1800)
    check.read(f"the RTL of design.json ({len(rtlsim.sources())} files), the kit's table model and the project's register file model")

    outputs = {}
    activity = None
    ended = False
    for line in stdout.splitlines():
        if not line.startswith("@@ "):
            continue
        fields = line.split()[1:]
        if fields[0] == "output" and len(fields) == 5:
            outputs[fields[1]] = (int(fields[2]), int(fields[3]), int(fields[4]))
        elif fields[0] == "activity" and len(fields) == 5:
            activity = [int(value) for value in fields[1:]]
        elif fields[0] == "unknown" and len(fields) == 3:
            print(f"unknown {fields[1]} at {int(fields[2]) / 1000:.1f} ns")
        elif fields[0] == "end":
            ended = True
        else:
            raise CheckError(f"unparsed bench line: {line}")
    if not ended or activity is None or len(outputs) != 6:
        raise CheckError(f"the simulation did not finish its report (exit {code}, log {log})")

    check.read(f"{CORE_CYCLES} core cycles with rst_core_n low for {core_reset} cycles and rst_ring_n "
               f"low for {RING_RESET_CYCLES} ring cycles, {len(PACKETS)} ring packets")
    misses = []
    latest = 0
    for name, (samples, unknown, last) in outputs.items():
        defined = "from time zero" if last < 0 else f"after {last / 1000:.1f} ns"
        print(f"{name}: {samples} samples judged, {unknown} unknown, defined {defined}")
        latest = max(latest, last)
        if samples == 0:
            misses.append(f"{name} was never judged")
        if unknown:
            misses.append(f"{name} is unknown at {unknown} samples after the reset has acted")
    east_valid_high, east_alarm_high, ring_valid_high, data_unknown = activity
    print(f"traffic: east_valid high at {east_valid_high} samples, east_alarm at {east_alarm_high}, "
          f"ring_out_valid at {ring_valid_high}")
    check.unread("east_data and ring_out_data, which carry data (their unknown bits while valid give a note)")
    check.figure("reset_unknown_samples", sum(unknown for _, unknown, _ in outputs.values()))
    check.figure("reset_defined_ns", f"{latest / 1000:.1f}")
    if data_unknown:
        check.note(f"east_data or ring_out_data carried unknown bits at {data_unknown} valid samples")
    if ring_valid_high == 0:
        misses.append("the ring answered no packet, so the run carried no ring traffic")
    if east_valid_high == 0:
        misses.append("no block was delivered, so east_valid and east_block were seen only idle")
    return misses


if __name__ == "__main__":
    Check("check_reset_x").run(measure)
