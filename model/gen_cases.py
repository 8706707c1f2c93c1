#!/usr/bin/env python3
import argparse
import bisect
import concurrent.futures
import math
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pulses
import qsmp_model as qm

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

CORE_PER_RING = 20
CORE_RESET_MIN = 100            # core cycles
RING_RESET_MIN = 4              # ring cycles
PACKET_GAP = 1                  # idle ring cycles between packets
PORT_SPACING = 8                # ring cycles from one request to the next on a port
FIRST_WINDOW = 12
THRESHOLD_CODE = 32             # 2 bits a sample
CLAIMED_ENTROPY = 2             # bits a sample, for the health cutoffs


class GenerationError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise GenerationError(message)


def covers(name, goals):
    """Fail with every goal of a run that its stimulus missed."""
    missed = [goal for goal, met in goals.items() if not met]
    require(not missed, f"{name} misses: {', '.join(missed)}")


# STIMULUS

class Case:
    def __init__(self, name, core_cycles):
        self.name = name
        self.ring_cycles = core_cycles // CORE_PER_RING
        self.core_cycles = self.ring_cycles * CORE_PER_RING
        self.rst_core = np.ones(self.core_cycles, dtype=np.int64)
        self.adc_valid = np.zeros(self.core_cycles, dtype=np.int64)
        self.adc_data = np.zeros(self.core_cycles, dtype=np.int64)
        self.rst_ring = np.ones(self.ring_cycles, dtype=np.int64)
        self.ring_valid = np.zeros(self.ring_cycles, dtype=np.int64)
        self.ring_data = np.zeros(self.ring_cycles, dtype=np.int64)
        self.cursor = 0
        self.port_free = {"core": 0, "div2": 0, "div4": 0}
        self.packets = {}
        self.second_reset = 0
        self.compare_from_core = 0
        self.compare_from_ring = 0
        self.notes = []

    # resets

    def core_reset(self, first, length=CORE_RESET_MIN):
        self.rst_core[first:first + length] = 0

    def ring_reset(self, first, length=RING_RESET_MIN):
        self.rst_ring[first:first + length] = 0

    # ring packets

    def request_edge(self, op, t0):
        return t0 + (qm.READ_REQUEST_OFFSET if op == qm.OP_READ else qm.WRITE_REQUEST_OFFSET)

    def place(self, data, t0, length=8):
        require(t0 >= 1 and t0 + length < self.ring_cycles and not self.ring_valid[t0 - 1:t0 + length + 1].any(),
                f"packet at ring cycle {t0} runs into another or out of the run")
        for offset, byte in enumerate(data[:length]):
            self.ring_valid[t0 + offset] = 1
            self.ring_data[t0 + offset] = byte

    def packet(self, op, address, data=0, node=qm.NODE, at=None, status=0, length=8,
               gap=PACKET_GAP, fill=0):
        """Place one packet at the cursor (or later, at `at`) and return its t0."""
        t0 = max(self.cursor, at if at is not None else 0)
        domain = qm.address_domain(address) if node == qm.NODE else None
        if domain in self.port_free and op in (qm.OP_READ, qm.OP_WRITE):
            t0 = max(t0, self.port_free[domain] - (self.request_edge(op, 0)))
        if op == qm.OP_READ and node == qm.NODE:
            data = fill
        payload = [(node << 4) | op, (address >> 8) & 0xFF, address & 0xFF,
                   (data >> 24) & 0xFF, (data >> 16) & 0xFF, (data >> 8) & 0xFF, data & 0xFF, status]
        self.place(payload, t0, length)
        if domain in self.port_free and op in (qm.OP_READ, qm.OP_WRITE):
            self.port_free[domain] = self.request_edge(op, t0) + PORT_SPACING
        self.cursor = t0 + length + gap
        self.packets[t0] = (node, op, address, data)
        return t0

    def write(self, address, data, **options):
        return self.packet(qm.OP_WRITE, address, data, **options)

    def read(self, address, **options):
        return self.packet(qm.OP_READ, address, **options)

    def skip_to(self, ring_cycle):
        self.cursor = max(self.cursor, ring_cycle)

    # ADC

    def adc(self, first, codes, valid=None):
        words = pulses.pack_words(codes)
        last = min(first + len(words), self.core_cycles)
        self.adc_data[first:last] = words[:last - first]
        self.adc_valid[first:last] = 1 if valid is None else valid[:last - first]

    def inputs(self):
        core = list(zip(self.rst_core.tolist(), self.adc_valid.tolist(), self.adc_data.tolist()))
        ring = list(zip(self.rst_ring.tolist(), self.ring_valid.tolist(), self.ring_data.tolist()))
        return core, ring


# COMMON SEQUENCES

def power_up(case):
    """Both resets from t = 0, the core reset asserted a second time.

    The divider count has no reset of its own, so its phase after the first
    reset depends on the power-up state. A core reset entered from a running
    core domain restarts it from zero, and every output is compared from
    that reset on."""
    case.ring_reset(0, 6)
    case.core_reset(0, 120)
    case.core_reset(140, 120)
    case.compare_from_ring = 2
    case.second_reset = 140
    case.skip_to(16)


def load_tables(case):
    rows = pulses.coefficient_rows()
    for table in range(qm.TABLES):
        for phase in range(pulses.PHASES):
            case.write(qm.coef_address(0, table, phase, broadcast=True), rows[(table, phase)])


def front_end(case, step, gains):
    for lane, code in enumerate(pulses.lane_offset_codes()):
        case.write(qm.LANE_OFFSET + lane, code)
    for lane, weight in enumerate(pulses.matched_filter_weights()):
        case.write(qm.MF_WEIGHT + lane, weight & 0xFF)
    shift, offset = pulses.quantizer()
    case.write(qm.QUANT, (offset << 8) | shift)
    case.write(qm.LOOP_STEP, step)
    case.write(qm.LOOP_GAIN, (gains[1] << 8) | gains[0])


def seed_words(random):
    words = [int(value) for value in random.randint(0, 1 << 16, size=32)]
    return [(words[2 * k] << 16 | words[2 * k + 1]) & (0x7FFFFFFF if k == 15 else 0xFFFFFFFF)
            for k in range(16)]


def back_end(case, seed, threshold=THRESHOLD_CODE):
    for word, value in enumerate(seed):
        case.write(qm.SEED + word, value)
    rct = pulses.rct_cutoff(CLAIMED_ENTROPY)
    apt = pulses.apt_cutoff(CLAIMED_ENTROPY)
    case.write(qm.HEALTH_CUTOFF, (apt << 16) | rct)
    case.write(qm.WINDOW, FIRST_WINDOW)
    case.write(qm.THRESHOLD, threshold)
    case.write(qm.EXT_CTRL, 1)


def run_model(case, core_edges=None, rounding=qm.INTEGRATOR_ROUND):
    core, ring = case.inputs()
    if core_edges is not None:
        core = core[:core_edges]
        ring = ring[:(core_edges + CORE_PER_RING - 1) // CORE_PER_RING]
    model = qm.QsmpModel()
    model.integrator_round = rounding
    return model.run(core, ring)


def theta_at(case, word):
    """theta_c of a word before any pulse reaches the loop, in samples."""
    model = run_model(case, word + 1)
    return model.theta_trace[word] / 65536


def standard_start(case, period=4.0, gains=None):
    """Power-up, tables and front end. Returns the first core cycle of ADC traffic."""
    power_up(case)
    load_tables(case)
    kp, ki = gains or pulses.loop_gains()
    front_end(case, pulses.step_code(period), (kp, ki))
    return case.cursor * CORE_PER_RING + 40


def pulse_train(case, seed, start, period, offset=0.0, jitter=pulses.JITTER):
    """Pulses from word `start` on, `offset` samples after theta_start."""
    theta = theta_at(case, start)
    count = int((case.core_cycles - start) * 4 / period) + 8
    return pulses.PulseTrain(seed, 4 * start + theta + offset, count, period, jitter=jitter)


def traffic(case, start, trains, seed, stuck=(), valid=None, noise=pulses.NOISE):
    """ADC words from `start` to the end of the run, with stretches of stuck codes."""
    codes = pulses.render(start, case.core_cycles - start, trains, noise=noise, seed=seed)
    for first, length, code in stuck:
        codes[first - start:first - start + length] = code
    case.adc(start, codes, None if valid is None else valid[start:])


# CHECKS ON THE MODEL RUN

def check_latency(model):
    """Every delivered block's first word leaves K = 10 clk_div2 cycles after D2(E)."""
    edges = model.div2_edge_list
    late = []
    for block in model.blocks:
        if block.delivered and block.first_word_edge is not None:
            following = bisect.bisect_right(edges, block.last.E)
            if edges[following + 10:following + 11] != [block.first_word_edge]:
                late.append(block.index)
    require(not late, f"blocks {late[:5]} leave at another latency")


def check_pulse_count(model, train, first_word, last_word, tolerance=1.0):
    """Samples of words first_word to last_word match the laser's pulses one to one."""
    low, high = 4 * first_word + 2, 4 * last_word - 2
    times = train.times
    positions = np.array([4 * s.c + s.theta / 65536 for s in model.samples])
    inside = times[(times >= low) & (times < high)]
    wrong = [f"pulse at {t:.2f}" for t in inside if (np.abs(positions - t) < tolerance).sum() != 1]
    wrong += [f"sample at {p:.2f}" for p in positions[(positions >= low + tolerance) & (positions < high - tolerance)]
              if (np.abs(times - p) < tolerance).sum() != 1]
    require(len(inside) and not wrong, f"{len(inside)} pulses checked, unmatched: {wrong[:4]}")
    return len(inside)


def summary(model):
    return {
        "blocks": len(model.blocks),
        "delivered": sum(1 for b in model.blocks if b.delivered),
        "transfers": len(model.transfers),
        "refused": sum(1 for t in model.transfers if t.result == "refused"),
    }


# OUTPUT FILES

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_case(case, model):
    folder = os.path.join(os.environ.get("QSMP_CASES", CASES), case.name)
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "meta.hex"), [f"{case.core_cycles:08x}", f"{case.ring_cycles:08x}"])

    core = (case.rst_core << 41) | (case.adc_valid << 40) | case.adc_data
    write_lines(os.path.join(folder, "core.hex"), [f"{value:011x}" for value in core.tolist()])
    ring = (case.rst_ring << 9) | (case.ring_valid << 8) | case.ring_data
    write_lines(os.path.join(folder, "ring.hex"), [f"{value:03x}" for value in ring.tolist()])

    lines = []
    for n, (alarm, valid, block, data) in change_list(model.east_changes, case.compare_from_core):
        word = (alarm << 81) | (valid << 80) | (block << 64) | data
        lines.append(f"{n:08x}{word:021x}")
    lines.append("f" * 8 + "0" * 21)
    write_lines(os.path.join(folder, "east.hex"), lines)

    lines = []
    for k, (valid, data) in change_list(model.ring_changes, case.compare_from_ring):
        lines.append(f"{k:08x}{(valid << 8) | data:03x}")
    lines.append("f" * 8 + "000")
    write_lines(os.path.join(folder, "ringout.hex"), lines)

    # blocks whose three words all leave inside the run, none cut by a reset
    lines = [f"{block.last.E:08x}{block.index & 0xFFFF:04x}" for block in model.blocks
             if block.delivered and block.words_sent == 3 and block.first_word_edge + 4 < case.core_cycles]
    lines.append("f" * 12)
    write_lines(os.path.join(folder, "blocks.hex"), lines)


def change_list(changes, first):
    """Changes from edge `first` on, the first line holding the value after that edge."""
    result = []
    for edge, value in changes:
        if edge <= first:
            result = [(first, value)]
        else:
            result.append((edge, value))
    return result


def finish(case, model):
    """Common checks, and the edge from which the east outputs are compared."""
    later = [edge for edge in model.div2_reset_edges if edge >= case.second_reset]
    require(later, f"no clk_div2 reset after core edge {case.second_reset}")
    case.compare_from_core = later[0]
    check_latency(model)
    return model


# RUNS

def run_workload():
    case = Case("workload", 34400)
    start = standard_start(case)
    train = pulse_train(case, 101, start, 4.0)
    back_end(case, seed_words(np.random.RandomState(102)))
    traffic(case, start, [train], 103)
    model = finish(case, run_model(case))
    delivered = [b.index for b in model.blocks if b.delivered]
    closed = [b.index for b in model.blocks]
    slips = sum(1 for s in range(start + 200, case.core_cycles - 12) if model.theta_trace[s] >= qm.THETA_WRAP)
    covers("workload", {
        "60 blocks": len(delivered) >= 60,
        "every block after the first window": delivered == closed[closed.index(delivered[0]):] if delivered else False,
        "one pulse every cycle": slips == 0,
    })
    case.notes.append(f"{len(delivered)} blocks delivered from block {delivered[0]} on")
    return case, model


def block_positions(model, after=0):
    """Slot of each delivered block's last sample, and boundaries inside one capture."""
    slots = {0: 0, 1: 0}
    phases = {0: 0, 1: 0}
    inside = 0
    div2 = set(model.div2_edge_list)
    by_index = {s.index: s for s in model.samples if s.index is not None}
    for block in model.blocks:
        if not block.delivered or block.close_edge < after:
            continue
        slots[block.last.slot] += 1
        phases[0 if block.last.E in div2 else 1] += 1
        following = by_index.get(block.last.index + 1)
        if following is not None and following.X == block.last.X:
            inside += 1
    return slots, phases, inside


def run_slips():
    case = Case("slips", 33600)
    period = 4.04
    start = standard_start(case, period)
    train = pulse_train(case, 201, start, period, offset=1.2)
    back_end(case, seed_words(np.random.RandomState(202)))
    traffic(case, start, [train], 203)
    model = finish(case, run_model(case))
    slots, phases, inside = block_positions(model)
    covers("slips", {
        "last pulses in slot 0": slots[0] >= 5,
        "last pulses in slot 1": slots[1] >= 5,
        "last pulses at both core phases": min(phases.values()) >= 5,
        "boundaries between the slots of one capture": inside >= 5,
    })
    slips = sum(1 for c in range(start, case.core_cycles - 12) if model.theta_trace[c] >= qm.THETA_WRAP)
    case.notes.append(f"{slips} slips, delivered blocks by last slot {slots}, by phase of E {phases}, "
                      f"{inside} boundaries between the slots of one capture")
    return case, model


def early_blocks(model):
    """Delivered blocks whose last pulse is early, by slot."""
    counts = {0: 0, 1: 0}
    for block in model.blocks:
        if block.delivered and block.last.early:
            counts[block.last.slot] += 1
    return counts


def run_edge_low():
    case = Case("edge_low", 36000)
    start = standard_start(case)
    train = pulse_train(case, 301, start, 4.0, offset=-1.0, jitter=0.05)
    ramp = 800
    index = np.arange(len(train.times))
    train.bend(-np.minimum(index / ramp, 1.0) + 0.12 * np.sin(2 * math.pi * np.maximum(index - ramp, 0) / 1500))
    back_end(case, seed_words(np.random.RandomState(302)))

    # Two invalid words lose three pulses near theta 0, which moves the block
    # boundaries to the other slot.
    valid = np.ones(case.core_cycles, dtype=np.int64)
    gaps = (start + 6000, start + 8000)
    for gap in gaps:
        valid[gap:gap + 2] = 0
    traffic(case, start, [train], 303, valid=valid)
    model = finish(case, run_model(case))

    checked = 0
    edges = (start + ramp + 400,) + gaps + (case.core_cycles - 40,)
    for first, last in zip(edges[:-1], edges[1:]):
        checked += check_pulse_count(model, train, first + 4, last - 2)
    early = sum(1 for s in model.samples if s.early)
    counts = early_blocks(model)
    covers("edge_low", {
        "early last pulse in slot 0": counts[0] >= 3,
        "early last pulse in slot 1": counts[1] >= 3,
    })
    case.notes.append(f"{checked} pulses matched one to one, {early} early samples, "
                      f"early last pulses of delivered blocks by slot {counts}")
    return case, model


def run_edge_high():
    case = Case("edge_high", 36000)
    start = standard_start(case)
    train = pulse_train(case, 401, start, 4.0, jitter=0.05)

    # Held just below the word edge, across it and back (the wrap, then early
    # pulses), held there, then 4 samples on to the edge again.
    program = [(300, 0.0), (100, 0.2), (150, -0.25), (200, 0.0), (1500, 4.05)]
    train.bend(pulses.phase_program(len(train.times), program, lead=[(400, 1.9)]))
    back_end(case, seed_words(np.random.RandomState(402)))
    traffic(case, start, [train], 403)
    model = finish(case, run_model(case))
    checked = check_pulse_count(model, train, start + 400, case.core_cycles - 40)
    wraps = [c for c in range(start + 400, case.core_cycles - 12) if model.theta_trace[c] >= qm.THETA_WRAP]
    early = sum(1 for s in model.samples if s.early)
    counts = early_blocks(model)
    covers("edge_high", {"three wraps": len(wraps) >= 3, "early pulses after a wrap": early >= 100})
    case.notes.append(f"{checked} pulses matched one to one across {len(wraps)} wraps, {early} early samples, "
                      f"early last pulses of delivered blocks by slot {counts}")
    return case, model


ENTROPY_CYCLES = 51400
LOW_CODE = 256                  # an ADC stuck this low quantizes to 0, which no pulse reaches
LOW_COUNT = 1 << 12             # zeros in the third window
PHASE_GAP = 44000               # an invalid word in the fourth window


def capture_edge(model, sample):
    """clk_div4 edge that captures a sample into the histograms, D4(S)."""
    edges = model.div4_edge_list
    return edges[bisect.bisect_right(edges, sample.S)]


def entropy_case(held=None, gap=None, low=None, reads=()):
    case = Case("entropy", ENTROPY_CYCLES)
    start = standard_start(case)
    train = pulse_train(case, 501, start, 4.0)
    if held is not None:
        first, last, amplitude = held
        train.hold_amplitude(first, last, amplitude)
    back_end(case, seed_words(np.random.RandomState(502)))

    events = sorted([(1520, "second"), (1800, "third")] + [(cycle, "read") for cycle in reads])
    for cycle, event in events:
        case.skip_to(cycle)
        if event == "second":
            # threshold above H and a longer window, both in the second window
            case.write(qm.THRESHOLD, 160)
            case.write(qm.WINDOW, 13)
            case.read(qm.WINDOW)
        elif event == "third":
            # threshold below H and W back to 12, both in the third window
            case.write(qm.THRESHOLD, 48)
            case.write(qm.WINDOW, FIRST_WINDOW)
            case.read(qm.THRESHOLD)
            case.read(qm.WINDOW)
        else:
            case.read(qm.ENTROPY)

    valid = np.ones(case.core_cycles, dtype=np.int64)
    if gap is not None:
        word, length = gap
        valid[word:word + length] = 0

    # One invalid word loses an odd number of pulses with theta near 2, so
    # the blocks after it close at the other clk_div2 phase.
    valid[PHASE_GAP] = 0
    stuck = [] if low is None else [(low[0], low[1] - low[0], LOW_CODE)]
    traffic(case, start, [train], 503, stuck=stuck, valid=valid)
    return case, start


def run_entropy():
    # The last sample of the second window and the first of the third get
    # one histogram row, by a few pulses of equal amplitude.
    case, start = entropy_case()
    model = run_model(case, 34000)
    require(len(model.windows) >= 2, "the second window does not close by core edge 34000")
    boundary = sum(window.count for window in model.windows[:2])
    pulse = model.samples[boundary].c - start
    amplitude = 150.0
    for attempt in range(6):
        held = (pulse - 8, pulse + 8, amplitude)
        case, start = entropy_case(held)
        model = run_model(case, 34000)
        rows = {model.samples[index].q >> 1 for index in range(boundary - 4, boundary + 4)}
        if len(rows) == 1:
            break
        amplitude += 3.0
    require(len(rows) == 1, "no common histogram row across the window boundary")
    row = rows.pop()

    # A few invalid words in the third window lose pulses until its last
    # capture holds no sample of the fourth, so that the fourth window opens
    # at a capture of its own.
    second_end = model.windows[1].last_edge
    gap_word = second_end + 1200
    horizon = second_end + 8192 + 400
    for length in range(1, 5):
        gap = (gap_word, length)
        case, start = entropy_case(held, gap)
        model = run_model(case, horizon)
        aligned = (len(model.windows) >= 3 and model.window is not None
                   and model.window.first_edge > model.windows[2].last_edge)
        if aligned:
            break
    require(aligned, "no invalid stretch aligns the end of the third window")

    # The third window ends with exactly 2^12 zeros from an ADC stuck low,
    # reaching into the fourth window by a few words. One zero fewer moves
    # the leading one of the maximum down and raises H by one, so a sample
    # of the last capture counted in the wrong window shows in ENTROPY.
    end = sum(window.count for window in model.windows[:3])
    last_word = model.samples[end - 1].c
    low_first = last_word - LOW_COUNT + 1
    for attempt in range(8):
        low = (low_first, last_word + 3)
        case, start = entropy_case(held, gap, low)
        model = run_model(case, horizon)
        zeros = model.windows[2].counts[0]
        if zeros == LOW_COUNT:
            break
        low_first += zeros - LOW_COUNT
    require(zeros == LOW_COUNT and model.samples[end - 1].c == last_word, f"{zeros} zeros in the third window")

    # ENTROPY is read after every window's result
    case, start = entropy_case(held, gap, low)
    model = run_model(case)
    reads = [window.result_edge // CORE_PER_RING + 2 for window in model.windows]
    case, start = entropy_case(held, gap, low, reads)
    model = finish(case, run_model(case))

    windows = model.windows
    require(len(windows) >= 5, f"{len(windows)} windows")
    third = windows[2]
    last_capture = [s for s in model.samples[end - 4:end + 1] if capture_edge(model, s) == third.last_edge]
    entropy_reads = [t.act_edge for t in model.transfers if t.address == qm.ENTROPY and t.result == "ok"]
    results = [w.result_edge for w in windows] + [case.core_cycles]
    uncleared = [qm.min_entropy(max(a + b for a, b in zip(windows[n - 2].counts, windows[n].counts)), windows[n].log2)
                 for n in (3, 4)]
    phases = block_positions(model)[1]
    covers("entropy", {
        "five windows, the new W from the next window": [w.log2 for w in windows[:5]] == [12, 12, 13, 12, 12],
        "a failing window, then passing ones again": [w.passed for w in windows[:5]] == [True, False, False, True, True],
        "second window ends inside a capture": windows[2].first_edge == windows[1].last_edge,
        "third window ends with its last capture": windows[3].first_edge > third.last_edge,
        "2^12 zeros are the largest bin of the third window": third.maximum == LOW_COUNT == third.counts[0],
        "later bins in the third window": any(third.counts[2:]),
        "zeros in the last capture of the third window": len(last_capture) == 4 and all(s.q == 0 for s in last_capture),
        "ENTROPY read after every result": all(any(a < e < b for e in entropy_reads)
                                               for a, b in zip(results[:5], results[1:6])),
        "a bank left uncleared would change H": uncleared[0] != windows[3].h and uncleared[1] != windows[4].h,
        "last pulses at both core phases": min(phases.values()) >= 5,
    })
    spans = ", ".join(f"W {w.log2} edges {w.first_edge}-{w.last_edge} H {w.h} pass {int(w.passed)} at {w.result_edge}"
                      for w in windows)
    case.notes.append(f"windows: {spans}")
    case.notes.append(f"samples {boundary - 4} to {boundary + 3} on row {row}, {gap[1]} invalid words at {gap[0]}, "
                      f"ADC at {LOW_CODE} for words {low[0]} to {low[1] - 1}, H of the fourth and fifth windows "
                      f"{uncleared} with a bank left uncleared, blocks by phase of E {phases}")
    return case, model


STUCK_CODE = 532                # an ADC stuck 20 codes above mid scale


def run_health():
    def build(stuck_third):
        case = Case("health", 36000)
        start = standard_start(case)
        train = pulse_train(case, 601, start, 4.0)
        back_end(case, seed_words(np.random.RandomState(602)))
        case.read(qm.HEALTH_CUTOFF)

        # clear after a repetition count alarm
        case.skip_to(1560)
        case.read(qm.ALARM)
        case.write(qm.ALARM, 1)
        case.read(qm.ALARM)

        # clear after an adaptive proportion alarm
        case.skip_to(1680)
        case.read(qm.ALARM)
        case.write(qm.ALARM, 3)

        # clear on the edge of a new trip, then clear again
        case.skip_to(1720)
        clear_packet = case.write(qm.ALARM, 1)
        case.skip_to(1760)
        case.read(qm.ALARM)
        case.write(qm.ALARM, 1)
        case.read(qm.ALARM)

        # A weak laser on the stuck ADC: a pulse every sixth word keeps the
        # repetition count short while one value fills most of each window.
        weak_first, weak_words = 31800, 1200
        weak = pulses.PulseTrain(604, 4 * weak_first + 2.0, weak_words // 6 + 2, 24.0)
        weak.amplitudes = np.copysign(np.maximum(np.abs(weak.amplitudes), 80.0), weak.amplitudes)
        weak_codes = pulses.render(weak_first, weak_words, [weak], noise=0.0) + (STUCK_CODE - pulses.ADC_MID)
        stuck = [(30600, 40, STUCK_CODE), (weak_first, weak_words, weak_codes)]
        if stuck_third is not None:
            stuck.append((stuck_third, 40, STUCK_CODE))
        traffic(case, start, [train], 603, stuck=stuck)
        return case, clear_packet, finish(case, run_model(case))

    case, clear_packet, model = build(None)
    transfer = next(t for t in model.transfers if t.packet.t0 == clear_packet)
    meeting = transfer.act_edge
    third = meeting - 30
    for attempt in range(4):
        case, clear_packet, model = build(third)
        trips = [edge for edge, bits, _ in model.trips if bits & 1 and edge > third] or [None]
        if trips[0] in (meeting, None):
            break
        third += meeting - trips[0]
    require(trips[0] == meeting, "the third repetition alarm misses the clear")

    rct = [edge for edge, bits, _ in model.trips if bits & 1]
    apt = [edge for edge, bits, _ in model.trips if bits & 2]
    alarm = [n for n, value in model.east_changes if value[0]]
    cleared = [n for n, value in model.east_changes if n > 30000 and not value[0]]
    covers("health", {
        "repetition alarm": bool(rct),
        "adaptive proportion alarm alone": bool(apt) and not [e for e in rct if apt[0] - 1200 < e <= apt[0]],
        "east_alarm": bool(alarm),
        "clears": len(cleared) >= 3,
    })
    case.notes.append(f"repetition alarm set at {rct[0]}, adaptive proportion at {apt[0]}, "
                      f"clear and new trip meet at core edge {meeting}")
    return case, model


def quiet_reset_line(model, earliest, span=16):
    """First raw core reset line at or after `earliest` with no delivered east word
    from the edge that sees the reset until the clk_div2 domain is in reset."""
    busy = set()
    for block in model.blocks:
        if block.delivered and block.first_word_edge is not None:
            for word in range(3):
                busy.add(block.first_word_edge + 2 * word)
    line = earliest
    while any(line + 1 <= edge <= line + span for edge in busy):
        line += 1
    return line


def run_ring():
    rows = pulses.coefficient_rows()
    phase = 28

    def build(reset_line=None):
        case = Case("ring", 53400)
        start = standard_start(case)
        train = pulse_train(case, 701, start, 4.0)
        back_end(case, seed_words(np.random.RandomState(702)))
        shift, offset = pulses.quantizer()
        kp, ki = pulses.loop_gains()

        # node registers
        case.read(qm.ID)
        case.read(qm.RING_STATUS, status=0xA4)

        # clk_core registers, with unused bits set in the written data
        case.write(qm.LOOP_STEP, 0xABCD0000)
        case.read(qm.LOOP_STEP)
        case.write(qm.LOOP_GAIN, 0xFFFF0000 | (ki << 8) | kp)
        case.read(qm.LOOP_GAIN)
        case.read(qm.THETA)
        case.read(qm.INTEGRATOR)
        for lane, code in enumerate(pulses.lane_offset_codes()):
            case.write(qm.LANE_OFFSET + lane, 0xFFFFFF00 | code)
            case.read(qm.LANE_OFFSET + lane)
        for lane, weight in enumerate(pulses.matched_filter_weights()):
            case.write(qm.MF_WEIGHT + lane, 0x5A5A5A00 | weight)
            case.read(qm.MF_WEIGHT + lane)
        case.write(qm.QUANT, 0x123400F0 | (offset << 8) | shift)
        case.read(qm.QUANT)

        # coefficient tables during tracking, at the phase in use
        case.read(qm.coef_address(1, 1, phase))
        changed = rows[(0, phase)] - (1 << 10)
        case.write(qm.coef_address(2, 0, phase), 0xFFE00000 | changed)
        case.read(qm.coef_address(2, 0, phase))
        case.write(qm.coef_address(2, 0, phase), rows[(0, phase)])
        case.write(qm.coef_address(0, 1, phase, broadcast=True), rows[(1, phase)])
        case.read(qm.coef_address(3, 0, phase))
        case.read(qm.coef_address(0, 1, 63))

        # clk_div2 and clk_div4 registers
        cutoffs = (pulses.apt_cutoff(CLAIMED_ENTROPY) << 16) | pulses.rct_cutoff(CLAIMED_ENTROPY)
        case.write(qm.HEALTH_CUTOFF, 0xFC00FF00 | cutoffs)
        case.read(qm.HEALTH_CUTOFF)
        for word in range(16):
            case.read(qm.SEED + word)
        case.read(qm.ALARM)
        case.write(qm.ALARM, 3)
        case.read(qm.EXT_CTRL)
        case.write(qm.WINDOW, FIRST_WINDOW)
        case.read(qm.WINDOW)
        case.write(qm.THRESHOLD, 0xFFFFFF00 | THRESHOLD_CODE)
        case.read(qm.THRESHOLD)
        case.read(qm.ENTROPY)

        # refusals
        case.write(qm.SEED + 3, 0x12345678, status=0x7C)
        case.read(qm.SEED + 3)
        for address in (0x0002, 0x0104, 0x0121, 0x0203, 0x0220, 0x0303, 0x0800, 0x2000, 0xFFFF):
            case.read(address, fill=0xA5)
        case.write(0x0104, 0x11111111)
        for address in (qm.ID, qm.RING_STATUS, qm.THETA, qm.INTEGRATOR, qm.ENTROPY):
            case.write(address, 0x22222222)
        case.read(qm.coef_address(1, 0, phase, broadcast=True))
        case.read(qm.coef_address(0, 2, phase))
        case.write(qm.coef_address(0, 3, phase), 0x1FFFFF)
        case.write(qm.coef_address(1, 2, phase, broadcast=True), 0x1FFFFF)
        for value in (11, 21, 0, 31):
            case.write(qm.WINDOW, value)
        case.read(qm.WINDOW)

        # other nodes and operations pass unchanged
        case.write(qm.LOOP_STEP, 0x01020304, node=2, status=0x55)
        case.read(qm.THRESHOLD, node=2, status=0xAA)
        case.packet(0, qm.ID, 0xDEADBEEF, node=1, status=0x03)
        case.packet(3, qm.ID, 0xCAFEF00D, node=1)
        case.packet(15, qm.LOOP_STEP, 0x0BADF00D, node=1, status=0xFF)
        case.read(qm.ID, node=0)
        case.write(qm.THRESHOLD, 0x0000FFFF, node=15)

        # a packet that runs past its eighth byte, and cut packets
        long_packet = case.read(qm.ID, length=8, gap=0)
        case.ring_valid[long_packet + 8:long_packet + 10] = 1
        case.ring_data[long_packet + 8:long_packet + 10] = (qm.NODE << 4) | qm.OP_WRITE
        case.skip_to(long_packet + 11)
        case.write(qm.THRESHOLD, 0x000000FF, length=5)
        case.write(qm.LOOP_STEP, 0x0000FFFF, node=2, length=3)
        case.read(qm.THRESHOLD)

        # extractor off and on in mid-block, with a seed change while off
        case.write(qm.EXT_CTRL, 0)
        case.read(qm.EXT_CTRL)
        case.write(qm.SEED + 5, 0x0F1E2D3C)
        case.read(qm.SEED + 5)
        case.skip_to(case.cursor + 40)
        case.write(qm.EXT_CTRL, 1)
        case.read(qm.EXT_CTRL)

        traffic(case, start, [train], 703)

        # every domain refused while the core domain is in reset
        if reset_line is not None:
            case.core_reset(reset_line, 900)
            first = reset_line // CORE_PER_RING + 4
            case.skip_to(first)
            case.read(qm.RING_STATUS)
            case.read(qm.LOOP_STEP)
            case.read(qm.EXT_CTRL)
            case.write(qm.THRESHOLD, 0x40)
            case.read(qm.ID)
            case.skip_to(first + 56)
            case.read(qm.RING_STATUS)
            case.read(qm.THRESHOLD)
        return case, finish(case, run_model(case))

    case, model = build()
    line = quiet_reset_line(model, (case.cursor + 20) * CORE_PER_RING)
    case, model = build(line)
    refusals = sorted({p.refusal for p in model.decoded if p.refusal} |
                      {t.reason for t in model.transfers if t.reason})
    delivered = [b.index for b in model.blocks if b.delivered]
    read = {t.address for t in model.transfers if t.op == qm.OP_READ and t.result == "ok"}
    read |= {p.data[1] << 8 | p.data[2] for p in model.decoded if p.transfer is None and not p.refusal}
    written = {t.address for t in model.transfers if t.op == qm.OP_WRITE and t.result == "ok"}
    covers("ring", {
        "every refusal": len(refusals) == 7,
        "every register read": set(qm.REGISTERS) <= read,
        "every writable register written": {a for a, e in qm.REGISTERS.items() if e[1] != "R"} <= written,
        "table holds": len(model.holds) > 2 * pulses.PHASES,
        "blocks dropped and delivered again": any(
            not a.delivered and b.delivered and a.index > delivered[0] for a, b in zip(model.blocks, model.blocks[1:])),
    })
    case.notes.append(f"{len(case.packets)} packets, refusals seen: {refusals}, {len(model.holds)} table holds, "
                      f"{len(delivered)} blocks delivered")
    return case, model


# Registers whose reset values are not zero, so that a read cleared by a
# reset shows. Their values here matter only before the tables are loaded.
TRANSFER_TARGETS = {"core": qm.QUANT, "div2": qm.HEALTH_CUTOFF, "div4": qm.WINDOW}


def series_value(address, index):
    """Distinct in-range values for the transfer series."""
    if address == qm.HEALTH_CUTOFF:
        return ((0x40 + index) << 16) | (8 + index)
    if address == qm.WINDOW:
        return qm.WINDOW_MIN + 1 + index % (qm.WINDOW_MAX - qm.WINDOW_MIN)
    return 0x4000 | (index << 8) | (index & 15)


def transfer_resets(case, reset, offsets):
    """A transfer into each domain, read and write, with a reset starting in
    each ring cycle from before the request to after its acknowledge."""
    results = []
    for domain, address in TRANSFER_TARGETS.items():
        for op in (qm.OP_WRITE, qm.OP_READ):
            for offset in offsets:
                value = series_value(address, offset)
                t0 = case.packet(op, address, value)
                request = case.request_edge(op, t0)
                last = reset(request, offset)
                case.skip_to(last)
                results.append((domain, op, offset, t0))
    return results


# Core edge that samples rst_core_n low, against the first word's edge F of
# a delivered block
EAST_RESET_PHASES = {
    -1: "before the first word",
    0: "at the first word",
    1: "between the first and second words",
    2: "at the second word",
    3: "between the second and third words",
    4: "at the third word",
}
EAST_RESET_SETTLE = 6           # blocks delivered after a reset before the next
CORE_RESET_CYCLES = 84000


def first_word_edge(close_edge, bypass):
    """Core edge of a block's first east word, from its close edge, with the
    divider running: block register, phase delay unless bypassed, east register."""
    return close_edge + (4 if bypass else 6)


def east_restart(case, line, length, gain, seed):
    """A core reset, then the loop gain and the extractor again."""
    case.core_reset(line, length)
    case.skip_to((line + length) // CORE_PER_RING + 4)
    case.write(qm.LOOP_GAIN, gain)
    for word, value in enumerate(seed):
        case.write(qm.SEED + word, value)
    case.write(qm.EXT_CTRL, 1)


def place_east_resets(case, gain, seed):
    """Resets against the east words of delivered blocks, one for each phase.

    The model steps edge by edge. When a delivered block closes, a reset is
    placed at the next phase against its first word. The resets alternate
    between 100 and 101 core cycles, which moves the pulse grid against the
    restarted divider, so blocks end at both clk_div2 phases."""
    model = qm.QsmpModel()
    model.core_inputs, model.ring_inputs = case.inputs()
    phases = list(EAST_RESET_PHASES)
    resets = []
    known = 0
    released = 0
    settled = 0
    for n in range(case.core_cycles):
        if not phases:
            break
        if n % CORE_PER_RING == 10:
            model.ring_edge((n - 10) // CORE_PER_RING)
        model.core_edge(n)
        for block in model.blocks[known:]:
            if not block.delivered or block.close_edge < released:
                continue
            settled += 1
            if phases and settled > EAST_RESET_SETTLE:
                line = first_word_edge(block.close_edge, block.bypass) + phases.pop(0)
                length = CORE_RESET_MIN + len(resets) % 2
                east_restart(case, line, length, gain, seed)
                model.core_inputs, model.ring_inputs = case.inputs()
                resets.append((line, length))
                released = line + length
                settled = 0
        known = len(model.blocks)
    require(not phases, f"only {len(resets)} resets against the east words fit in the run")
    return resets


def run_core_reset():
    # Proportional gain only, so that the run does not depend on the
    # rounding of the integrator.
    kp, _ = pulses.loop_gains()
    seed = seed_words(np.random.RandomState(802))

    def build(east=(), reset_line=None, gain_packet=None):
        case = Case("core_reset", CORE_RESET_CYCLES)
        power_up(case)

        # Core resets in each cycle of transfers into the three domains. The
        # reset falls a few core cycles apart within the ring cycle, so the
        # ring and the domains see it in different orders.
        def reset(request, offset):
            line = CORE_PER_RING * (request + offset - 3) + 7 * offset % CORE_PER_RING
            case.core_reset(line, CORE_RESET_MIN)
            return (line + CORE_RESET_MIN) // CORE_PER_RING + 4
        series = transfer_resets(case, reset, range(7))

        load_tables(case)
        front_end(case, 0, (kp, 0))
        start = case.cursor * CORE_PER_RING + 40
        train = pulse_train(case, 801, start, 4.0)
        back_end(case, seed)
        traffic(case, start, [train], 804)

        # resets against the east words of delivered blocks
        for line, length in east:
            east_restart(case, line, length, kp, seed)

        # a reset alone in mid-traffic, then the loop and extractor again
        if reset_line is not None:
            case.core_reset(reset_line, CORE_RESET_MIN)
            case.skip_to(gain_packet - 40)
            case.read(qm.RING_STATUS)
            case.read(qm.THETA)
            case.write(qm.LOOP_GAIN, kp, at=gain_packet)
            for lane, weight in enumerate(pulses.matched_filter_weights()):
                case.write(qm.MF_WEIGHT + lane, weight)
            back_end(case, seed_words(np.random.RandomState(803)))
        return case, series

    case, series = build()
    east = place_east_resets(case, kp, seed)
    case, series = build(east)
    model = finish(case, run_model(case))
    released = sum(east[-1])
    blocks = [b for b in model.blocks if b.delivered and b.close_edge > released]
    require(blocks, "no block after the resets against the east words")
    line = quiet_reset_line(model, blocks[0].first_word_edge + 400)

    # The gain write is raised at the first ring edge that sees the core
    # domain out of reset.
    case, series = build(east, line, 0)
    model = finish(case, run_model(case))
    seen = model.ring_core_seen
    first_free = next(k for k in range(line // CORE_PER_RING, len(seen)) if not seen[k] and seen[k - 1])
    gain_packet = first_free - qm.WRITE_REQUEST_OFFSET
    case, series = build(east, line, gain_packet)
    model = finish(case, run_model(case))
    gain = [t for t in model.transfers if t.address == qm.LOOP_GAIN and t.packet.t0 >= line // CORE_PER_RING]
    seen = model.ring_core_seen
    require(gain and gain[0].result == "ok" and seen[gain[0].raise_edge - 1] and not seen[gain[0].raise_edge],
            "gain write not at the first ring edge that sees the core domain out of reset")
    gain = gain[0]

    outcomes = {}
    by_t0 = {p.t0: p for p in model.decoded}
    for domain, op, offset, t0 in series:
        packet = by_t0.get(t0)
        refused = packet.refusal is not None or (packet.transfer is not None and packet.transfer.result != "ok")
        outcomes.setdefault((domain, op), []).append("r" if refused else "a")
    first_word = model.words_valid.get(line + CORE_RESET_MIN + 2)
    delivered_after = [b for b in model.blocks if b.delivered and b.close_edge > line]
    changed = [t.packet.t0 for t in model.transfers
               if t.op == qm.OP_READ and t.result == "ok" and t.rdata != t.captured]

    # blocks met by each reset against the east words
    lines = [first for first, _ in east]
    met = {}
    for first in lines:
        for block in model.blocks:
            if block.delivered and block.first_word_edge is not None and first - 4 <= block.first_word_edge <= first + 1:
                met.setdefault(first - block.first_word_edge, []).append(block)
    cleared = {}
    for _, _, word in model.east_cleared:
        cleared[word] = cleared.get(word, 0) + 1
    between = [b for b in model.blocks if b.delivered and released < b.close_edge < line]
    phases = block_positions(model)[1]

    goals = {
        "ADC word in the first cycle after the reset": bool(first_word),
        "blocks after the reset": bool(delivered_after),
        "refused and accepted transfers in every domain": all("r" in v and "a" in v for v in outcomes.values()),
        "acknowledged reads keep the value read": not changed,
    }
    goals.update({f"a reset {name}": bool(met.get(offset)) for offset, name in EAST_RESET_PHASES.items()})
    goals.update({
        "second and third words cleared at the port": cleared.get(1, 0) > 0 and cleared.get(2, 0) > 0,
        "blocks after the last reset against a block": bool(between),
        "last pulses at both core phases": min(phases.values()) >= 5,
    })
    covers("core_reset", goals)
    summary_text = ", ".join(f"{d} {'write' if o == qm.OP_WRITE else 'read'} {''.join(v)}" for (d, o), v in outcomes.items())
    case.notes.append(f"transfers under reset (a accepted, r refused): {summary_text}")
    case.notes.append(f"resets against east words sampled at core edges {lines}, words cleared at the port "
                      f"by word {cleared}, blocks by phase of E {phases}")
    case.notes.append(f"reset alone at core cycle {line}, gain write raised at ring edge {gain.raise_edge}, "
                      f"{len(delivered_after)} blocks delivered after it")
    return case, model


def run_ring_reset():
    case = Case("ring_reset", 50400)
    power_up(case)

    # A ring reset from each ring cycle around a write into each domain, and
    # a read after it that shows whether the write acted.
    series = []
    for domain, address in TRANSFER_TARGETS.items():
        for offset in range(-1, 7):
            value = series_value(address, offset + 1)
            t0 = case.write(address, value)
            first = t0 + qm.WRITE_REQUEST_OFFSET + offset - 2
            case.ring_reset(first, RING_RESET_MIN)
            case.skip_to(first + RING_RESET_MIN + 2)
            case.port_free[domain] = 0
            check = case.read(address)
            series.append((domain, offset, t0, check, value))
    case.write(qm.WINDOW, FIRST_WINDOW)

    load_tables(case)
    kp, ki = pulses.loop_gains()
    front_end(case, 0, (kp, ki))
    start = case.cursor * CORE_PER_RING + 40
    train = pulse_train(case, 901, start, 4.0)
    back_end(case, seed_words(np.random.RandomState(902)))

    # a reset alone in mid-traffic, over a packet in the delay line and a transfer
    case.skip_to(1580)
    case.read(qm.ENTROPY)
    busy = case.read(qm.THETA)
    case.ring_reset(busy + 4, RING_RESET_MIN)
    case.skip_to(busy + 4 + RING_RESET_MIN + 2)
    case.read(qm.THETA)

    # A reset over byte p of a packet in a back-to-back stream. The first
    # packet that can follow is a write, then a read.
    stream = []
    for byte in range(8):
        case.skip_to(case.cursor + 4)
        case.read(qm.ENTROPY)
        hit = case.write(qm.THRESHOLD, 0xFF)
        case.ring_reset(hit + byte - 2, RING_RESET_MIN)
        case.port_free["div4"] = 0
        allowed = max(hit + 9, hit + byte + 4)
        case.skip_to(allowed)
        write = case.write(qm.THRESHOLD, 16 + 2 * byte)
        require(write == allowed, f"write after the reset over byte {byte} not at the first allowed edge")
        case.read(qm.THRESHOLD)
        stream.append((byte, hit, write))
    traffic(case, start, [train], 903)
    model = finish(case, run_model(case))

    by_t0 = {p.t0: p for p in model.decoded}
    acted = []
    for domain, offset, t0, check, value in series:
        packet = by_t0.get(check)
        require(packet is not None and packet.transfer is not None and packet.transfer.result == "ok",
                f"read back after the {domain} write at {t0} failed")
        acted.append("a" if packet.transfer.rdata == value else "l")
    for byte, hit, write in stream:
        require(hit not in by_t0, f"packet cut by the reset over byte {byte} was decoded")
        packet = by_t0.get(write)
        require(packet is not None and packet.transfer is not None and packet.transfer.result == "ok",
                f"write after the reset over byte {byte} refused")
    delivered = [b for b in model.blocks if b.delivered]
    case.notes.append(f"writes under ring reset by domain (a acted, l lost): {''.join(acted)}")
    case.notes.append(f"{len(delivered)} blocks delivered through the ring resets")
    return case, model


def run_adc_invalid():
    period = 4.002

    def build(gaps):
        case = Case("adc_invalid", 35000)
        start = standard_start(case, period)
        train = pulse_train(case, 1001, start, period, offset=0.2)
        back_end(case, seed_words(np.random.RandomState(1002)))
        valid = np.ones(case.core_cycles, dtype=np.int64)
        for first, length in gaps:
            valid[first:first + length] = 0
        traffic(case, start, [train], 1003, valid=valid)
        return case, finish(case, run_model(case))

    # Invalid words where theta is near 0 and near 3.5, one to five words long
    case, model = build([])
    theta = np.array(model.theta_trace) / 65536
    gaps = []
    lengths = [1, 2, 3, 5, 1, 2, 3, 5]
    for low, high in ((0.05, 0.35), (3.35, 3.65)):
        sizes = list(lengths)
        word = 30200
        while sizes and word < case.core_cycles - 200:
            if low <= theta[word] <= high:
                gaps.append((word, sizes.pop(0)))
                word += 40
            else:
                word += 1
    require(len(gaps) == 2 * len(lengths), "not enough room for the invalid words")
    case, model = build(gaps)

    lost = []
    words = {s.c for s in model.samples}
    for first, length in gaps:
        missing = [c for c in range(first - 3, first + length + 3) if c not in words and theta[c] < 4]
        lost.append(len(missing))
    case.notes.append("invalid stretches (word, length, theta, pulses lost): " + ", ".join(
        f"({first}, {length}, {theta[first]:.2f}, {count})" for (first, length), count in zip(gaps, lost)))
    return case, model


def random_packets(case, random, until):
    """Reads of every kind and writes that keep the block working."""
    readable = [a for a, entry in qm.REGISTERS.items() if entry[1] != "RW1C"] + [qm.ALARM]
    rows = pulses.coefficient_rows()
    while case.cursor < until:
        choice = random.randint(0, 6)
        if choice <= 2:
            case.read(readable[random.randint(0, len(readable))])
        elif choice == 3:
            lane, table, phase = random.randint(0, 4), random.randint(0, qm.TABLES), random.randint(0, 64)
            case.read(qm.coef_address(lane, table, phase))
        elif choice == 4:
            case.write(qm.THRESHOLD, int(random.randint(0, 64)))
        else:
            table, phase = random.randint(0, qm.TABLES), random.randint(0, 64)
            case.write(qm.coef_address(0, table, phase, broadcast=True), rows[(table, phase)])


def ring_line_after(core_line):
    """First ring.hex line driven at or after a core.hex line."""
    return (core_line * 1000 + 100 - 5000 + 19999) // 20000


def run_both_resets():
    random = np.random.RandomState(1101)
    moment = int(random.randint(31000, 32000))

    def build(line=None):
        case = Case("both_resets", 38400)
        start = standard_start(case)
        train = pulse_train(case, 1102, start, 4.04)
        back_end(case, seed_words(np.random.RandomState(1103)))
        traffic_random = np.random.RandomState(1104)
        if line is None:
            random_packets(case, traffic_random, case.ring_cycles - 20)
        else:
            # Both resets at their minimum lengths, the ring reset from the
            # ring cycle in which the core reset falls.
            random_packets(case, traffic_random, line // CORE_PER_RING + 2)
            case.core_reset(line, CORE_RESET_MIN)
            case.ring_reset(ring_line_after(line), RING_RESET_MIN)
            case.skip_to((line + CORE_RESET_MIN) // CORE_PER_RING + 4)
            for lane, weight in enumerate(pulses.matched_filter_weights()):
                case.write(qm.MF_WEIGHT + lane, weight)
            kp, ki = pulses.loop_gains()
            case.write(qm.LOOP_GAIN, (ki << 8) | kp)
            back_end(case, seed_words(np.random.RandomState(1105)))
        traffic(case, start, [train], 1106)
        return case, finish(case, run_model(case))

    case, model = build()
    line = quiet_reset_line(model, moment)
    case, model = build(line)
    after = [b for b in model.blocks if b.delivered and b.close_edge > line]
    ring_line = ring_line_after(line)
    covers("both_resets", {"blocks after the resets": bool(after),
                           "a packet in the node at the ring reset": any(
                               ring_line - 14 <= t0 <= ring_line + 2 for t0 in case.packets)})
    case.notes.append(f"resets at core cycle {line}, {len(after)} blocks delivered after them")
    return case, model


LOOP_STEP_CYCLES = 43800
STEPS_END = 33000               # the phase steps and their reads are over
BEHIND_STEP = 1638              # one pulse every 4.025 samples
BEHIND_GAIN = 0x010B            # Kp 11, Ki 1
BEHIND_PERIOD = 4.025
BEHIND_LEAD = 1.9               # first pulse after theta, in samples
BEHIND_LEVELS = np.arange(110, 339, 38, dtype=float)
BEHIND_NOISE = 1.5
ACQUIRE_WORDS = 2000


def run_loop_step():
    case = Case("loop_step", LOOP_STEP_CYCLES)
    start = standard_start(case, gains=(255, 0))
    train = pulse_train(case, 1201, start, 4.0)

    # Phase steps of the laser with proportional gain only. The first error
    # reaches theta 12 core cycles after the word that sees the step.
    steps = ((30600, 0.3), (31400, -0.3), (32200, 0.15))
    for word, amount in steps:
        pulse = word - start
        train.hold_amplitude(pulse - 24, pulse + 24, 250.0)
        train.shift_after(4 * word, amount)
    back_end(case, seed_words(np.random.RandomState(1202)))
    case.skip_to(1528)
    for _ in range(6):
        case.read(qm.THETA)
        case.read(qm.INTEGRATOR)
    traffic(case, start, [train], 1203)

    # A core reset after the steps leaves the coefficient tables loaded and
    # every register at its reset value. The ADC stays idle until the pulses
    # behind theta.
    steps_model = run_model(case, STEPS_END + 400)
    line = quiet_reset_line(steps_model, STEPS_END)
    case.core_reset(line)
    case.adc_valid[line:] = 0
    case.adc_data[line:] = 0
    case.skip_to((line + CORE_RESET_MIN) // CORE_PER_RING + 4)
    case.write(qm.LOOP_STEP, BEHIND_STEP)
    case.write(qm.LOOP_GAIN, BEHIND_GAIN)
    behind_start = case.cursor * CORE_PER_RING + 40

    # Pulses behind theta at the loop's own rate. With the increment's floor
    # the integrator drifts down and theta settles at -h, where no slip can
    # bring it back.
    behind = pulse_train(case, 1301, behind_start, BEHIND_PERIOD, offset=BEHIND_LEAD)
    behind.amplitudes = np.resize(BEHIND_LEVELS, len(behind.times))
    for word, value in enumerate(seed_words(np.random.RandomState(1302))):
        case.write(qm.SEED + word, value)
    case.write(qm.THRESHOLD, 0)
    case.write(qm.EXT_CTRL, 1)

    # state at the ports near the end
    case.skip_to(case.ring_cycles - 80)
    for _ in range(4):
        case.read(qm.THETA)
        case.read(qm.INTEGRATOR)
    traffic(case, behind_start, [behind], 1303, noise=BEHIND_NOISE)
    model = finish(case, run_model(case))

    # theta_c moves first at c = word + 12, word being the first word with the step
    theta = np.array(model.theta_trace)
    before = [int(np.abs(np.diff(theta[word:word + 12])).max()) for word, _ in steps]
    first = [int(theta[word + 12] - theta[word + 11]) for word, _ in steps]

    # acquisition from behind, and the same pulses with the floor of the increment
    floor = run_model(case, rounding=0)
    tail = slice(case.core_cycles - 2000, case.core_cycles)
    floor_theta = np.array(floor.theta_trace[tail])
    first_word = behind_start + ACQUIRE_WORDS
    checked = check_pulse_count(model, behind, first_word, case.core_cycles - 40)
    try:
        check_pulse_count(floor, behind, first_word, case.core_cycles - 40)
        floor_matched = True
    except GenerationError:
        floor_matched = False
    locked = np.nonzero(np.array(floor.theta_trace[behind_start:]) == qm.THETA_FLOOR)[0]
    reads = {t.address: t.rdata for t in model.transfers
             if t.address in (qm.THETA, qm.INTEGRATOR) and t.result == "ok" and t.act_edge > case.core_cycles - 2000}
    delivered = [b for b in model.blocks if b.delivered and b.close_edge > line]
    phases = block_positions(model, after=line)[1]
    covers("loop_step", {
        "theta still for 12 cycles after each step": max(before) < 200,
        "theta follows each step at the twelfth": all(np.sign(r) == np.sign(a) and abs(r) > 200
                                                      for r, (_, a) in zip(first, steps)),
        "no integrator during the steps": steps_model.integrator == 0,
        "theta away from -h at the end": theta[tail].min() > qm.THETA_FLOOR + 0x4000,
        "one sample per pulse after acquisition": checked > 0,
        "the floor of the increment locks theta at -h": (floor_theta == qm.THETA_FLOOR).all() and not floor_matched,
        "THETA and INTEGRATOR read near the end": set(reads) == {qm.THETA, qm.INTEGRATOR},
        "20 blocks after the reset": len(delivered) >= 20,
        "last pulses at both core phases after the reset": min(phases.values()) >= 5,
    })
    case.notes.append(f"largest theta step in the 12 cycles after each laser step {before}, "
                      f"then {first} (2^-16 sample)")
    case.notes.append(f"reset at core cycle {line}, {checked} pulses matched one to one from word {first_word}, "
                      f"theta {theta[tail].min() / 65536:.3f} to {theta[tail].max() / 65536:.3f} in the last 2000 words, "
                      f"THETA {reads[qm.THETA]:08x} INTEGRATOR {reads[qm.INTEGRATOR]:08x} read near the end, "
                      f"{len(delivered)} blocks after the reset, by phase of E {phases}")
    case.notes.append(f"with the floor of the increment theta reaches -h at word {behind_start + locked[0]} and stays, "
                      f"INTEGRATOR {floor.integrator & 0xFFFFFFFF:08x} at the end")
    return case, model


RUNS = {
    "workload": run_workload,
    "slips": run_slips,
    "edge_low": run_edge_low,
    "edge_high": run_edge_high,
    "entropy": run_entropy,
    "health": run_health,
    "ring": run_ring,
    "core_reset": run_core_reset,
    "ring_reset": run_ring_reset,
    "adc_invalid": run_adc_invalid,
    "both_resets": run_both_resets,
    "loop_step": run_loop_step,
}


def generate(name):
    began = time.time()
    case, model = RUNS[name]()
    write_case(case, model)
    facts = summary(model)
    lines = [f"{name}: {case.core_cycles} core cycles, {case.ring_cycles} ring cycles, "
             f"{facts['delivered']} of {facts['blocks']} blocks delivered, "
             f"{facts['transfers']} transfers ({facts['refused']} refused), {time.time() - began:.1f} s"]
    lines += [f"  {note}" for note in case.notes]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--jobs", type=int, default=os.cpu_count() or 1, help="runs generated at once")
    parser.add_argument("--out", help="folder to write the runs into (default: tests/cases)")
    options = parser.parse_args()
    if options.out:
        os.environ["QSMP_CASES"] = os.path.abspath(options.out)
    names = options.runs or list(RUNS)
    for name in names:
        if name not in RUNS:
            parser.error(f"unknown run {name}")
    if options.jobs > 1 and len(names) > 1:
        with concurrent.futures.ProcessPoolExecutor(max_workers=min(options.jobs, len(names))) as pool:
            for text in pool.map(generate, names):
                print(text)
    else:
        for name in names:
            print(generate(name))


if __name__ == "__main__":
    main()
