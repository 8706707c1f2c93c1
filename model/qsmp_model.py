from array import array

# BLOCK CONSTANTS

TAPS = 4
NODE = 1
ID_VALUE = 0x51534D50

THETA_RESET = 0x20000
THETA_WRAP = 0x40000            # 4.0 samples
THETA_FLOOR = -0x8000           # -h, h = 0.5 sample
THETA_CEIL = 0x7FFFF            # 8 - 2^-16
INTEGRATOR_LIMIT = 1 << 19
INTEGRATOR_ROUND = 128          # half of Ki e / 256, so the increment rounds to nearest
BLOCK_SAMPLES = 40
APT_WINDOW = 512
RCT_COUNT_LIMIT = 255
HIST_CLEAR_ROWS = 128
ENTROPY_DELAY = 136             # clk_div4 edges from the last capture to ENTROPY
WINDOW_MIN = 12
WINDOW_MAX = 20
LOG2_TABLE = (0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 15)

WINDOW_FIELD = 0x1F             # bits of a WINDOW write that are range checked
DECISION_OFFSET = 11            # ring edge after t0 by which a transfer's outcome is known

# DETAILS THAT THE DOCUMENTS LEAVE OPEN
# Each is a switch of this model, set to the reading that the cases use.

# Core edges from the act edge of a COEF read to the capture of its data.
# The acknowledge rises at the act edge for every register.
COEF_READ_CAPTURE_DELAY = 1

# True: the clk_div2 side refuses a seed write from EXT_CTRL as seen at the
# act edge. False: the node refuses it from EXT_CTRL through two clk_ring
# flip-flops.
SEED_CHECK_AT_DESTINATION = True

# True: a test trips once for each sample whose count reaches its cutoff.
# False: it trips at every clk_div2 edge while its count stays there.
HEALTH_TRIP_PER_SAMPLE = True

# A read request is raised at t0 + 3 once bytes 0 to 2 are framed, also for
# a packet whose valid falls at byte 3.
READ_REQUEST_ON_SHORT_PACKET = True

# Ring edges from one request of a port to the next that the model accepts.
# The four-phase handshake needs them, and the documents give no rule.
PORT_IDLE_AFTER_REQUEST = 7

READ_REQUEST_OFFSET = 3
WRITE_REQUEST_OFFSET = 7
RING_DELAY = 8

# REGISTER MAP

ID = 0x0000
RING_STATUS = 0x0001
LOOP_STEP = 0x0100
LOOP_GAIN = 0x0101
THETA = 0x0102
INTEGRATOR = 0x0103
LANE_OFFSET = 0x0110
MF_WEIGHT = 0x0118
QUANT = 0x0120
COEF = 0x1000
EXT_CTRL = 0x0200
HEALTH_CUTOFF = 0x0201
ALARM = 0x0202
SEED = 0x0210
WINDOW = 0x0300
THRESHOLD = 0x0301
ENTROPY = 0x0302

OP_WRITE = 1
OP_READ = 2

LANE_OFFSET_RESET = (0xA0, 0xE0, 0x20, 0x60)
MF_WEIGHT_RESET = (0x20, 0x40, 0x40, 0x20)


def _register_map():
    table = {
        ID: ("ring", "R", 0xFFFFFFFF, ID_VALUE),
        RING_STATUS: ("ring", "R", 1, 0),
        LOOP_STEP: ("core", "RW", 0xFFFF, 0),
        LOOP_GAIN: ("core", "RW", 0xFFFF, 0),
        THETA: ("core", "R", 0xFFFFFFFF, THETA_RESET),
        INTEGRATOR: ("core", "R", 0xFFFFFFFF, 0),
        QUANT: ("core", "RW", 0xFF0F, 0x8009),
        EXT_CTRL: ("div2", "RW", 1, 0),
        HEALTH_CUTOFF: ("div2", "RW", 0x03FF00FF, 0x019A0020),
        ALARM: ("div2", "RW1C", 3, 0),
        WINDOW: ("div4", "RW", 0x1F, 12),
        THRESHOLD: ("div4", "RW", 0xFF, 0),
        ENTROPY: ("div4", "R", 0x301FF, 0),
    }
    for lane in range(4):
        table[LANE_OFFSET + lane] = ("core", "RW", 0xFF, LANE_OFFSET_RESET[lane])
        table[MF_WEIGHT + lane] = ("core", "RW", 0xFF, MF_WEIGHT_RESET[lane])
    for word in range(16):
        mask = 0x7FFFFFFF if word == 15 else 0xFFFFFFFF
        table[SEED + word] = ("div2", "RW", mask, 0)
    return table


REGISTERS = _register_map()
TABLES = (TAPS + 1) // 2

# Taps held by each table field, (table, field) in tap order.
TAP_FIELDS = {
    3: ((0, "outer"), (0, "inner"), (1, "inner")),
    4: ((0, "outer"), (0, "inner"), (1, "inner"), (1, "outer")),
    5: ((2, "outer"), (0, "outer"), (0, "inner"), (1, "inner"), (1, "outer")),
    6: ((2, "outer"), (0, "outer"), (0, "inner"), (1, "inner"), (1, "outer"), (2, "inner")),
}[TAPS]
TAP_BASE = (TAPS - 1) // 2


class ModelError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def coef_address(lane, table, phase, broadcast=False):
    return COEF | (int(broadcast) << 10) | (lane << 8) | (table << 6) | phase


def decode_coef(address):
    offset = address - COEF
    return (offset >> 10) & 1, (offset >> 8) & 3, (offset >> 6) & 3, offset & 63


def address_domain(address):
    """Domain of a mapped address, or None."""
    if COEF <= address <= COEF + 0x7FF:
        return "core"
    entry = REGISTERS.get(address)
    return entry[0] if entry else None


def static_refusal(op, address, data):
    """Refusal that the node finds from the packet alone."""
    if COEF <= address <= COEF + 0x7FF:
        broadcast, _, table, _ = decode_coef(address)
        if table >= TABLES:
            return "table"
        if op == OP_READ and broadcast:
            return "broadcast read"
        return None
    entry = REGISTERS.get(address)
    if entry is None:
        return "unmapped"
    if op == OP_WRITE and entry[1] == "R":
        return "read only"
    if op == OP_WRITE and address == WINDOW:
        if not WINDOW_MIN <= (data & WINDOW_FIELD) <= WINDOW_MAX:
            return "window range"
    return None


def integrator_step(integrator, ki_product, rounding=INTEGRATOR_ROUND):
    """Integrator after one loop edge, with Ki e / 256 rounded to nearest, half up.
    A rounding of 0 gives the floor of the increment instead."""
    increment = (ki_product + rounding) >> 8
    return clamp(integrator + increment, -INTEGRATOR_LIMIT, INTEGRATOR_LIMIT - 1)


def coef_taps(rows):
    """Signed taps of one lane from its table rows (None where unknown)."""
    taps = []
    for table, field in TAP_FIELDS:
        row = rows[table]
        if row is None:
            return None
        if field == "inner":
            taps.append(signed(row >> 10, 11))
        else:
            taps.append(signed(row, 10))
    return taps


def toeplitz_hash(samples, seed):
    """192-bit hash of 40 samples, out[i] = XOR_j seed[i - j + 319] & raw[j]."""
    raw = 0
    for position, value in enumerate(samples):
        raw |= (value & 0xFF) << (8 * position)
    reverse = int(format(seed & ((1 << 511) - 1), "0511b")[::-1], 2)
    mask = (1 << 320) - 1
    out = 0
    for i in range(192):
        # Bit j of the shifted reverse is seed[i - j + 319].
        if (((reverse >> (191 - i)) & mask & raw).bit_count()) & 1:
            out |= 1 << i
    return out


def leading_one(value):
    return value.bit_length() - 1


def min_entropy(maximum, window_log2):
    """H in sixteenths of a bit from the largest bin count."""
    level = leading_one(maximum)
    fraction = 0 if level < 4 else (maximum >> (level - 4)) - 16
    return max(0, 16 * window_log2 - (16 * level + LOG2_TABLE[fraction]))


# PIPELINE RECORDS

class Word:
    __slots__ = ("c", "alive", "theta", "ip", "frac", "taps", "held", "lanes",
                 "pulse", "early", "y", "q", "e")

    def __init__(self, c, alive):
        self.c = c
        self.alive = alive
        self.held = [False] * 4
        self.pulse = False
        self.early = False
        self.y = 0
        self.q = 0
        self.e = 0


class Sample:
    __slots__ = ("c", "theta", "q", "early", "S", "slot", "X", "enable",
                 "rct_cutoff", "apt_cutoff", "index")

    def __init__(self, word, edge, slot):
        self.c = word.c
        self.theta = word.theta
        self.q = word.q
        self.early = word.early
        self.S = edge
        self.slot = slot
        self.X = None
        self.index = None

    @property
    def E(self):
        return self.c - 1 if self.early else self.c


class Block:
    __slots__ = ("index", "values", "enabled", "seed_version", "delivered", "hash",
                 "last", "bypass", "close_edge", "first_word_edge", "words_sent")

    def __init__(self, index, seed_version):
        self.index = index
        self.values = []
        self.enabled = True
        self.seed_version = seed_version
        self.delivered = False
        self.hash = 0
        self.last = None
        self.bypass = False
        self.close_edge = None
        self.first_word_edge = None
        self.words_sent = 0


class Window:
    __slots__ = ("log2", "counts", "count", "first_edge", "last_edge", "maximum", "h",
                 "due", "result_edge", "passed")

    def __init__(self, log2, edge):
        self.log2 = log2
        self.counts = [0] * 256
        self.count = 0
        self.first_edge = edge
        self.last_edge = None
        self.result_edge = None
        self.passed = None


class Packet:
    __slots__ = ("t0", "data", "transfer", "refusal", "read_data")

    def __init__(self, t0):
        self.t0 = t0
        self.data = []
        self.transfer = None
        self.refusal = None
        self.read_data = 0


class Transfer:
    __slots__ = ("domain", "op", "address", "wdata", "packet", "raise_edge", "act_edge",
                 "done_edge", "result", "rdata", "captured", "reason")

    def __init__(self, domain, op, address, wdata, packet, raise_edge):
        self.domain = domain
        self.op = op
        self.address = address
        self.wdata = wdata
        self.packet = packet
        self.raise_edge = raise_edge
        self.act_edge = None
        self.done_edge = None
        self.result = None
        self.rdata = 0
        self.captured = None
        self.reason = None


class Port:
    """Both halves of one qsmp_cfg_port."""

    def __init__(self, domain):
        self.domain = domain
        # clk_ring side
        self.req = False
        self.state = "idle"
        self.ack_sync1 = False
        self.ack_sync2 = False
        self.transfer = None
        self.last_raise = -100
        # destination side
        self.req_sync1 = False
        self.req_sync2 = False
        self.ack = False
        self.ring_reset_sync1 = False
        self.ring_reset_sync2 = False
        self.rdata = 0
        self.error = False
        self.capture = None

    def destination_edge(self, ring_reset, domain_reset):
        """Handshake at one destination edge. Returns the transfer that acts."""
        ring_cleared = self.ring_reset_sync2
        clear = domain_reset or ring_cleared
        act = self.req_sync2 and not self.ack and not clear
        request_seen = self.req_sync2

        # synchronizer stages have no reset
        self.ring_reset_sync2 = self.ring_reset_sync1
        self.ring_reset_sync1 = ring_reset
        self.req_sync2 = self.req_sync1
        self.req_sync1 = self.req

        if clear:
            self.ack = False
            self.capture = None
            # Only the ring reset clears the read hold register, so that an
            # acknowledged read survives a reset of its domain.
            if ring_cleared:
                self.rdata = 0
                self.error = False
            return None
        self.ack = request_seen
        return self.transfer if act else None


# THE BLOCK

class QsmpModel:
    def __init__(self):
        # clk_core
        self.core_sync1 = False
        self.core_sync2 = False
        self.quiet = 0
        self.count = 0
        self.words_valid = {}
        self.words_data = {}
        self.records = {}
        self.nco = THETA_RESET
        self.detector = 0
        self.kp_product = 0
        self.ki_product = 0
        self.integrator = 0
        self.integrator_round = INTEGRATOR_ROUND
        self.loop_sum = 0
        self.slot2 = [None, None]
        self.slot4 = [None, None, None, None]
        self.tables = [[[None] * 64 for _ in range(TABLES)] for _ in range(4)]
        self.core_regs = {}
        self.reset_core_registers()

        # clk_div2
        self.div2_sync1 = False
        self.div2_sync2 = False
        self.div2_regs = {}
        self.seed_version = 0
        self.reset_div2()

        # clk_div4
        self.div4_sync1 = False
        self.div4_sync2 = False
        self.div4_edges = 0
        self.div4_regs = {}
        self.reset_div4()

        # clk_ring
        self.ring_sync1 = False
        self.ring_sync2 = False
        self.ring_valid_last = False
        self.core_seen1 = False
        self.core_seen2 = False
        self.enable_seen1 = False
        self.enable_seen2 = False
        self.receiving = None
        self.packets = []
        self.ring_out = (0, 0)
        self.ports = {name: Port(name) for name in ("core", "div2", "div4")}

        # trace for the case generator
        self.theta_trace = array("i")
        self.div2_edge_list = []
        self.div4_edge_list = []
        self.reset_edges = array("b")
        self.ring_core_seen = array("b")
        self.div2_reset_edges = []
        self.samples = []
        self.blocks = []
        self.windows = []
        self.transfers = []
        self.decoded = []
        self.trips = []
        self.holds = []
        self.east_changes = []
        self.ring_changes = []
        self.east_cleared = []

    # RESET STATE

    def reset_core_registers(self):
        for address, (domain, access, _, reset) in REGISTERS.items():
            if domain == "core" and access == "RW":
                self.core_regs[address] = reset

    def reset_div2(self):
        for address, (domain, _, _, reset) in REGISTERS.items():
            if domain == "div2":
                self.div2_regs[address] = reset
        self.seed_version += 1
        self.capture = []
        self.packed = []
        self.trip_rct = False
        self.trip_apt = False
        self.pulse_index = 0
        self.rct_value = None
        self.rct_count = 0
        self.apt_value = None
        self.apt_count = 0
        self.cutoffs = None
        self.block = None
        self.closed = None
        self.block_reg = None
        self.phase_reg = None
        self.east_block = None
        self.east_word = 3
        self.east = (0, 0, 0, 0)

    def reset_div4(self):
        for address, (domain, _, _, reset) in REGISTERS.items():
            if domain == "div4":
                self.div4_regs[address] = reset
        self.clear_rows = 0
        self.window = None
        self.pending = None

    # RUN

    def run(self, core_inputs, ring_inputs):
        """core_inputs: (rst_core_n, adc_valid, adc_data) per core cycle.
        ring_inputs: (rst_ring_n, ring_in_valid, ring_in_data) per ring cycle."""
        self.core_inputs = core_inputs
        self.ring_inputs = ring_inputs
        for n in range(len(core_inputs)):
            if n % 20 == 10 and (n - 10) // 20 < len(ring_inputs):
                self.ring_edge((n - 10) // 20)
            self.core_edge(n)
        return self

    # CLK_CORE EDGE

    def core_edge(self, n):
        rst_n, adc_valid, adc_data = self.core_inputs[n]
        reset = self.core_sync2

        run = (not reset) or bool(self.quiet & 8)
        div2 = run and bool(self.count & 1)
        div4 = run and self.count == 3
        # Slot 0 at every edge that clk_div2 shares, count 1 or 3 before it
        slot = 0 if self.count & 1 else 1
        hist_lane = (self.count + 1) & 3

        # Divided domains first, so that they read clk_core state from before this edge.
        if div2:
            self.div2_edge(n)
        if div4:
            self.div4_edge(n)
        self.core_domain(n, reset, slot, hist_lane, adc_valid, adc_data)

        self.quiet = ((self.quiet << 1) | 1) & 15 if reset else 0
        self.count = (self.count + 1) & 3 if run else 0
        self.core_sync2 = self.core_sync1
        self.core_sync1 = not rst_n
        self.reset_edges.append(1 if reset else 0)

        if self.east_changes and self.east_changes[-1][1] == self.east:
            return
        self.east_changes.append((n, self.east))

    def core_domain(self, n, reset, slot, hist_lane, adc_valid, adc_data):
        port = self.ports["core"]
        self.theta_trace.append(self.nco)

        # COEF read data, after the table's output is valid
        if port.capture is not None:
            delay, lane, table, phase = port.capture
            port.capture = None
            if reset or port.ring_reset_sync2:
                pass
            elif delay > 1:
                port.capture = (delay - 1, lane, table, phase)
            else:
                row = self.tables[lane][table][phase]
                if row is None:
                    raise ModelError(f"core edge {n}: COEF read of an unwritten row")
                port.rdata = row
                port.transfer.captured = row

        transfer = port.destination_edge(self.ring_sync2, reset)

        for c in [c for c in self.records if c < n - 12]:
            del self.records[c]

        if reset:
            for c in range(n - 10, n):
                if c in self.records:
                    self.records[c].alive = False
            self.records[n] = Word(n, False)
            self.words_valid[n] = False
            self.words_data[n] = (0, 0, 0, 0)
            self.detector = 0
            self.kp_product = 0
            self.ki_product = 0
            self.integrator = 0
            self.loop_sum = 0
            self.nco = THETA_RESET
            self.slot2 = [None, None]
            self.slot4 = [None, None, None, None]
            self.reset_core_registers()
            return

        # ADC port register
        self.words_valid[n] = bool(adc_valid)
        self.words_data[n] = tuple(((adc_data >> (10 * k)) & 0x3FF) - 512 for k in range(4))

        regs = self.core_regs
        held_lanes = ()
        if transfer is not None and COEF <= transfer.address <= COEF + 0x7FF:
            broadcast, lane, _, _ = decode_coef(transfer.address)
            held_lanes = range(4) if broadcast else (lane,)

        # lane address, word n
        word = Word(n, True)
        word.theta = self.nco
        word.ip = []
        word.frac = []
        position_base = self.nco >> 10
        for lane in range(4):
            position = clamp(position_base + signed(regs[LANE_OFFSET + lane], 8), -128, 383)
            word.ip.append(position >> 6)
            word.frac.append(position & 63)
        self.records[n] = word

        # table read, word n - 1
        current = self.records.get(n - 1)
        if current is not None and current.alive:
            current.taps = []
            previous = self.records.get(n - 2)
            for lane in range(4):
                if lane in held_lanes:
                    current.held[lane] = True
                    current.ip[lane] = previous.ip[lane]
                    current.frac[lane] = previous.frac[lane]
                    current.taps.append(previous.taps[lane])
                else:
                    rows = [self.tables[lane][table][current.frac[lane]] for table in range(TABLES)]
                    current.taps.append(coef_taps(rows))
            if any(current.held):
                self.holds.append((n, current.c, tuple(held_lanes)))

        # tap sum, word n - 3
        current = self.records.get(n - 3)
        if current is not None and current.alive:
            self.lane_values(current)

        # matched filter, word n - 6
        current = self.records.get(n - 6)
        if current is not None and current.alive and current.pulse:
            total = 0
            for lane in range(4):
                total += signed(regs[MF_WEIGHT + lane], 8) * current.lanes[lane]
            current.y = total
            difference = current.lanes[3] - current.lanes[0]
            error = -difference if total < 0 else difference
            current.e = 0 if any(current.held) else error

        # quantizer and detector register, word n - 8
        detector = 0
        current = self.records.get(n - 8)
        if current is not None and current.alive and current.pulse:
            quant = regs[QUANT]
            current.q = clamp((current.y >> (quant & 15)) + ((quant >> 8) & 0xFF), 0, 255)
            detector = current.e

        # slot registers, word n - 10
        current = self.records.get(n - 10)
        sample = None
        if current is not None and current.alive and current.pulse:
            sample = Sample(current, n, slot)
            self.samples.append(sample)
        self.slot2[slot] = sample
        self.slot4[hist_lane] = sample

        # loop filter and NCO
        gain = regs[LOOP_GAIN]
        kp_product = (gain & 0xFF) * self.detector
        ki_product = ((gain >> 8) & 0xFF) * self.detector
        integrator = integrator_step(self.integrator, self.ki_product, self.integrator_round)
        loop_sum = regs[LOOP_STEP] + self.integrator + (self.kp_product >> 4)
        if self.nco >= THETA_WRAP:
            nco = self.nco - THETA_WRAP
        else:
            nco = clamp(self.nco + self.loop_sum, THETA_FLOOR, THETA_CEIL)

        # register access, after every unit has read this edge's values
        if transfer is not None:
            transfer.act_edge = n
            self.core_access(transfer, port)

        self.detector = detector
        self.kp_product = kp_product
        self.ki_product = ki_product
        self.integrator = integrator
        self.loop_sum = loop_sum
        self.nco = nco

    def lane_values(self, word):
        c = word.c
        valid = True
        unknown = False
        word.lanes = []
        for lane in range(4):
            taps = word.taps[lane]
            total = 0
            for k in range(TAPS):
                r = word.ip[lane] - TAP_BASE + k
                source = c + (r >> 2)
                if not self.words_valid.get(source, False):
                    valid = False
                if taps is None:
                    unknown = True
                    continue
                total += taps[k] * self.words_data.get(source, (0, 0, 0, 0))[r & 3]
            word.lanes.append(clamp(total >> 9, -2048, 2047))
        word.pulse = valid and word.theta < THETA_WRAP
        word.early = word.theta < 0
        if word.pulse and unknown:
            raise ModelError(f"word {c}: a pulse reads a coefficient row that was never written")

    def core_access(self, transfer, port):
        address = transfer.address
        regs = self.core_regs
        if COEF <= address <= COEF + 0x7FF:
            broadcast, lane, table, phase = decode_coef(address)
            if transfer.op == OP_WRITE:
                lanes = range(4) if broadcast else (lane,)
                for each in lanes:
                    self.tables[each][table][phase] = transfer.wdata & 0x1FFFFF
            else:
                port.capture = (COEF_READ_CAPTURE_DELAY, lane, table, phase)
            port.error = False
            return
        if transfer.op == OP_WRITE:
            regs[address] = transfer.wdata & REGISTERS[address][2]
        elif address == THETA:
            port.rdata = self.nco & 0xFFFFFFFF
        elif address == INTEGRATOR:
            port.rdata = self.integrator & 0xFFFFFFFF
        else:
            port.rdata = regs[address]
        if transfer.op == OP_READ:
            transfer.captured = port.rdata
        port.error = False

    # CLK_DIV2 EDGE

    def div2_edge(self, n):
        self.div2_edge_list.append(n)
        reset = self.div2_sync2
        self.div2_sync2 = self.div2_sync1
        self.div2_sync1 = self.core_sync2
        port = self.ports["div2"]
        transfer = port.destination_edge(self.ring_sync2, reset)
        if reset:
            self.div2_reset_edges.append(n)
            self.reset_div2()
            return
        regs = self.div2_regs
        if transfer is not None and transfer.op == OP_READ:
            port.rdata = transfer.captured = regs[transfer.address]

        # east register
        start = None
        if self.block_reg is not None and self.block_reg.bypass:
            start = self.block_reg
        if self.phase_reg is not None:
            if start is not None:
                raise ModelError(f"core edge {n}: two blocks start on the east port")
            start = self.phase_reg
        if start is not None:
            if self.east_word < 3:
                raise ModelError(f"core edge {n}: block {start.index} overlaps the previous one")
            self.east_block = start
            self.east_word = 0
            start.first_word_edge = n
        elif self.east_word < 3:
            self.east_word += 1
        alarm_bits = regs[ALARM]
        east_alarm = 1 if alarm_bits else 0
        block = self.east_block
        sending = self.east_word < 3 and block.delivered
        if sending and self.core_sync2:
            # The clk_div2 reset takes hold two of its edges after the divider
            # restarts, so the core reset clears the port on those edges.
            self.east_cleared.append((n, block.index, self.east_word))
            sending = False
        if sending:
            self.east = (east_alarm, 1, block.index & 0xFFFF,
                         (block.hash >> (64 * self.east_word)) & 0xFFFFFFFFFFFFFFFF)
            block.words_sent += 1
        else:
            self.east = (east_alarm, 0, 0, 0)

        # phase delay and block register
        self.phase_reg = self.block_reg if (self.block_reg is not None and not self.block_reg.bypass) else None
        self.block_reg = self.closed

        # accumulate and close
        self.closed = None
        entropy = self.div4_regs[ENTROPY]
        entropy_ok = bool(entropy & (1 << 16)) and bool(entropy & (1 << 17))
        for sample in self.packed:
            if self.block is None:
                self.block = Block(sample.index // BLOCK_SAMPLES, self.seed_version)
            block = self.block
            block.values.append(sample.q)
            block.enabled = block.enabled and sample.enable
            if sample.index % BLOCK_SAMPLES == BLOCK_SAMPLES - 1:
                block.last = sample
                block.bypass = sample.early and sample.slot == 0
                block.close_edge = n
                block.delivered = block.enabled and entropy_ok
                if block.delivered and block.seed_version != self.seed_version:
                    raise ModelError(f"block {block.index}: seed changed inside a delivered block")
                block.hash = toeplitz_hash(block.values, self.seed_value())
                self.blocks.append(block)
                self.closed = block
                self.block = None

        # alarms
        clear_bits = 0
        if transfer is not None and transfer.op == OP_WRITE and transfer.address == ALARM:
            clear_bits = transfer.wdata & 3
        trips = (1 if self.trip_rct else 0) | (2 if self.trip_apt else 0)
        regs[ALARM] = (alarm_bits & ~clear_bits) | trips
        if trips:
            self.trips.append((n, trips, clear_bits))

        # pack, pulse index, health tests
        self.trip_rct = False
        self.trip_apt = False
        self.packed = self.capture
        for sample in self.packed:
            sample.index = self.pulse_index
            self.pulse_index += 1
            if self.rct_value is None or sample.q != self.rct_value:
                self.rct_value = sample.q
                self.rct_count = 1
            else:
                self.rct_count = min(self.rct_count + 1, RCT_COUNT_LIMIT)
            if self.rct_count >= sample.rct_cutoff:
                self.trip_rct = True
            if sample.index % APT_WINDOW == 0:
                self.apt_value = sample.q
                self.apt_count = 1
            elif sample.q == self.apt_value:
                self.apt_count += 1
            if self.apt_count >= sample.apt_cutoff:
                self.trip_apt = True
            self.cutoffs = (sample.rct_cutoff, sample.apt_cutoff)
        if not HEALTH_TRIP_PER_SAMPLE and self.cutoffs is not None:
            self.trip_rct = self.rct_count >= self.cutoffs[0]
            self.trip_apt = self.apt_count >= self.cutoffs[1]

        # capture
        cutoff = regs[HEALTH_CUTOFF]
        enable = bool(regs[EXT_CTRL] & 1)
        self.capture = []
        for position in (0, 1):
            sample = self.slot2[position]
            if sample is not None:
                sample.X = n
                sample.enable = enable
                sample.rct_cutoff = cutoff & 0xFF
                sample.apt_cutoff = (cutoff >> 16) & 0x3FF
                self.capture.append(sample)

        if transfer is not None:
            transfer.act_edge = n
            self.div2_access(transfer, port)

    def seed_value(self):
        value = 0
        for word in range(16):
            value |= self.div2_regs[SEED + word] << (32 * word)
        return value

    def div2_access(self, transfer, port):
        address = transfer.address
        regs = self.div2_regs
        port.error = False
        if transfer.op == OP_READ:
            return
        if SEED_CHECK_AT_DESTINATION and SEED <= address < SEED + 16 and regs[EXT_CTRL] & 1:
            port.error = True
            return
        if address == ALARM:
            return
        regs[address] = transfer.wdata & REGISTERS[address][2]
        if SEED <= address < SEED + 16:
            self.seed_version += 1

    # CLK_DIV4 EDGE

    def div4_edge(self, n):
        self.div4_edge_list.append(n)
        self.div4_edges += 1
        reset = self.div4_sync2
        self.div4_sync2 = self.div4_sync1
        self.div4_sync1 = self.core_sync2
        port = self.ports["div4"]
        transfer = port.destination_edge(self.ring_sync2, reset)
        if reset:
            self.reset_div4()
            return
        regs = self.div4_regs
        if transfer is not None and transfer.op == OP_READ:
            port.rdata = transfer.captured = regs[transfer.address]

        # estimator result
        if self.pending is not None and self.pending.due == self.div4_edges:
            window = self.pending
            window.passed = window.h >= regs[THRESHOLD]
            regs[ENTROPY] = window.h | (1 << 16) | ((1 << 17) if window.passed else 0)
            window.result_edge = n
            self.pending = None

        # histogram capture, after the clear
        if self.clear_rows < HIST_CLEAR_ROWS:
            self.clear_rows += 1
        else:
            for lane in range(4):
                sample = self.slot4[lane]
                if sample is None:
                    continue
                if self.window is None:
                    self.window = Window(regs[WINDOW], n)
                window = self.window
                window.counts[sample.q] += 1
                window.count += 1
                if window.count == 1 << window.log2:
                    window.last_edge = n
                    window.maximum = max(window.counts)
                    window.h = min_entropy(window.maximum, window.log2)
                    window.due = self.div4_edges + ENTROPY_DELAY
                    if self.pending is not None:
                        raise ModelError(f"core edge {n}: two estimator results pending")
                    self.pending = window
                    self.windows.append(window)
                    self.window = None

        if transfer is not None:
            transfer.act_edge = n
            port.error = False
            if transfer.op == OP_WRITE:
                regs[transfer.address] = transfer.wdata & REGISTERS[transfer.address][2]

    # CLK_RING EDGE

    def ring_edge(self, k):
        rst_n, valid, data = self.ring_inputs[k]
        reset = self.ring_sync2
        valid_last = self.ring_valid_last
        core_seen = self.core_seen2

        self.ring_sync2 = self.ring_sync1
        self.ring_sync1 = not rst_n
        self.ring_valid_last = bool(valid)
        self.core_seen2 = self.core_seen1
        self.core_seen1 = self.core_sync2
        self.ring_core_seen.append(1 if core_seen else 0)
        enable_seen = self.enable_seen2
        self.enable_seen2 = self.enable_seen1
        self.enable_seen1 = bool(self.div2_regs[EXT_CTRL] & 1)

        # One synchronized copy of core_reset stands for all three domains.
        acks = {}
        for port in self.ports.values():
            acks[port.domain] = port.ack_sync2
            port.ack_sync2 = port.ack_sync1
            port.ack_sync1 = port.ack

        if reset:
            for port in self.ports.values():
                if port.transfer is not None and port.transfer.result is None:
                    port.transfer.result = "lost"
                port.req = False
                port.state = "idle"
                port.transfer = None
            self.receiving = None
            self.packets = []
            self.set_ring_out(k, (0, 0))
            return

        # handshakes
        for port in self.ports.values():
            seen_ack = acks[port.domain]
            if port.state == "req":
                transfer = port.transfer
                # a reset seen with the acknowledge refuses the access
                if core_seen:
                    transfer.result = "refused"
                    transfer.reason = "domain reset"
                    port.req = False
                    port.state = "wait"
                elif seen_ack:
                    transfer.result = "refused" if port.error else "ok"
                    if port.error:
                        transfer.reason = "seed while enabled"
                    transfer.rdata = port.rdata if not port.error else 0
                    port.req = False
                    port.state = "wait"
                if transfer.result is not None:
                    transfer.done_edge = k
            elif port.state == "wait" and not seen_ack:
                port.state = "idle"
                port.transfer = None

        # framing
        packet = self.receiving
        if valid and not valid_last:
            packet = Packet(k)
            packet.data.append(data)
            self.receiving = packet
        elif packet is not None:
            if valid:
                if len(packet.data) == READ_REQUEST_OFFSET:
                    self.decode(packet, k, OP_READ, core_seen, enable_seen)
                if len(packet.data) == WRITE_REQUEST_OFFSET:
                    self.decode(packet, k, OP_WRITE, core_seen, enable_seen)
                packet.data.append(data)
                if len(packet.data) == 8:
                    self.packets.append(packet)
                    self.receiving = None
            else:
                if READ_REQUEST_ON_SHORT_PACKET and len(packet.data) == READ_REQUEST_OFFSET:
                    self.decode(packet, k, OP_READ, core_seen, enable_seen)
                self.receiving = None

        # delay line
        out = (0, 0)
        for packet in self.packets:
            byte = k - packet.t0 - RING_DELAY
            if 0 <= byte < 8:
                out = (1, self.outgoing(packet, byte, k))
        self.packets = [p for p in self.packets if k - p.t0 - RING_DELAY < 7]
        self.set_ring_out(k, out)

    def set_ring_out(self, k, out):
        self.ring_out = out
        if not self.ring_changes or self.ring_changes[-1][1] != out:
            self.ring_changes.append((k, out))

    def decode(self, packet, k, op, core_seen, enable_seen):
        command = packet.data[0]
        if command >> 4 != NODE or (command & 15) != op:
            return
        address = (packet.data[1] << 8) | packet.data[2]
        wdata = 0
        if op == OP_WRITE:
            for byte in packet.data[3:7]:
                wdata = (wdata << 8) | byte
        refusal = static_refusal(op, address, wdata)
        if (refusal is None and not SEED_CHECK_AT_DESTINATION and op == OP_WRITE
                and SEED <= address < SEED + 16 and enable_seen):
            refusal = "seed while enabled"
        self.decoded.append(packet)
        if refusal is None and address == ID:
            packet.read_data = ID_VALUE
        elif refusal is None and address == RING_STATUS:
            # sampled at the edge that would raise a request
            packet.read_data = 1 if core_seen else 0
        elif refusal is None:
            domain = address_domain(address)
            port = self.ports[domain]
            if core_seen:
                refusal = "domain reset"
            else:
                if port.state != "idle" or k - port.last_raise < PORT_IDLE_AFTER_REQUEST:
                    raise ModelError(f"ring edge {k}: port {domain} still busy for the packet at {packet.t0}")
                transfer = Transfer(domain, op, address, wdata, packet, k)
                port.transfer = transfer
                port.req = True
                port.state = "req"
                port.last_raise = k
                packet.transfer = transfer
                self.transfers.append(transfer)
        packet.refusal = refusal

    def outgoing(self, packet, byte, k):
        value = packet.data[byte]
        command = packet.data[0]
        op = command & 15
        if command >> 4 != NODE or op not in (OP_READ, OP_WRITE):
            return value
        transfer = packet.transfer
        if transfer is not None and transfer.result is None and k >= packet.t0 + DECISION_OFFSET:
            raise ModelError(f"ring edge {k}: transfer of the packet at {packet.t0} undecided")
        refused = packet.refusal is not None or (transfer is not None and transfer.result != "ok")
        if op == OP_READ and 3 <= byte <= 6:
            data = 0 if refused else (transfer.rdata if transfer is not None else packet.read_data)
            return (data >> (8 * (6 - byte))) & 0xFF
        if byte == 7:
            return (value & 0xFC) | 1 | (2 if refused else 0)
        return value

