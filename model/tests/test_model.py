import math

import numpy as np

import gen_cases
import qsmp_model as qm


def direct_hash(samples, seed):
    raw = [(samples[j // 8] >> (j % 8)) & 1 for j in range(320)]
    bits = [(seed >> k) & 1 for k in range(511)]
    out = 0
    for i in range(192):
        total = 0
        for j in range(320):
            total ^= bits[i - j + 319] & raw[j]
        out |= total << i
    return out


def test_hash_matches_direct_formula():
    random = np.random.RandomState(7)
    for _ in range(3):
        samples = [int(v) for v in random.randint(0, 256, size=40)]
        seed = int.from_bytes(random.bytes(64), "little") & ((1 << 511) - 1)
        assert qm.toeplitz_hash(samples, seed) == direct_hash(samples, seed)


def test_log2_table_is_rounded_fraction():
    for m, value in enumerate(qm.LOG2_TABLE):
        assert value == round(16 * math.log2(1 + m / 16))


def test_min_entropy_examples():
    assert qm.min_entropy(4096, 12) == 0
    assert qm.min_entropy(16, 12) == 16 * 12 - 16 * 4
    assert qm.min_entropy(98, 12) == 192 - (16 * 6 + qm.LOG2_TABLE[8])
    assert qm.min_entropy(1 << 20, 12) == 0
    # The table truncates the fraction to four bits, so H can read up to 1.9 high.
    for maximum in range(16, 4096, 37):
        error = qm.min_entropy(maximum, 12) - (192 - 16 * math.log2(maximum))
        assert -0.5 <= error <= 1.9


def quiet_case(core_cycles=2000):
    case = gen_cases.Case("test", core_cycles)
    case.core_reset(0, 40)
    case.ring_reset(0, 4)
    return case


def test_divider_stops_at_reset_and_divides_after():
    case = quiet_case()
    case.core_reset(500, 30)
    model = gen_cases.run_model(case)
    div2, div4 = model.div2_edge_list, model.div4_edge_list
    entry = 502
    before = [e for e in div2 if e < entry][-1]
    after = [e for e in div2 if e >= entry]
    assert after[0] == entry + 5 and entry - before <= 2
    assert [e for e in div4 if e >= entry][0] == entry + 7
    running = [e for e in div2 if e > 600]
    assert set(np.diff(running)) == {2}
    running = [e for e in div4 if e > 600]
    assert set(np.diff(running)) == {4}
    assert set(div4) <= set(div2)


def test_write_acts_at_third_core_edge():
    case = quiet_case()
    t0 = case.write(qm.LOOP_STEP, 0x1234, at=10)
    model = gen_cases.run_model(case)
    transfer = model.transfers[0]
    request = t0 + qm.WRITE_REQUEST_OFFSET
    assert transfer.raise_edge == request
    assert transfer.act_edge == 20 * request + 12
    assert transfer.done_edge == request + 3
    assert model.core_regs[qm.LOOP_STEP] == 0x1234


def test_nco_wraps_without_step():
    case = quiet_case()
    step = 0x3000
    case.write(qm.LOOP_STEP, step, at=10)
    model = gen_cases.run_model(case)
    theta = list(model.theta_trace)
    wraps = 0
    for c in range(400, 1900):
        if theta[c] >= qm.THETA_WRAP:
            assert theta[c + 1] == theta[c] - qm.THETA_WRAP
            wraps += 1
        else:
            assert theta[c + 1] == theta[c] + step
    assert wraps > 10
