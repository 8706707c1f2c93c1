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


def test_integrator_increment_rounds_to_nearest():
    cases = {-1: 0, -127: 0, -128: 0, -129: -1, -383: -1, -384: -1, -385: -2,
             127: 0, 128: 1, 383: 1, 384: 2, 0: 0}
    for product, increment in cases.items():
        assert qm.integrator_step(1000, product) == 1000 + increment
    limit = qm.INTEGRATOR_LIMIT
    assert qm.integrator_step(limit - 1, 255 * 4095) == limit - 1
    assert qm.integrator_step(-limit, -255 * 4096) == -limit


def stepped_model(case, last, changes=None):
    """Model run edge by edge up to `last`, calling changes[n](model) before edge n."""
    core, ring = case.inputs()
    model = qm.QsmpModel()
    model.core_inputs = core
    model.ring_inputs = ring
    for n in range(last + 1):
        if changes and n in changes:
            changes[n](model)
        if n % 20 == 10:
            model.ring_edge((n - 10) // 20)
        model.core_edge(n)
    return model


def test_loop_uses_rounded_increment():
    case = quiet_case()
    for product, expected in ((-1, 5), (-128, 5), (-129, 4), (127, 5), (128, 6)):
        def load(model, product=product):
            model.integrator = 5
            model.ki_product = product
        model = stepped_model(case, 300, {300: load})
        assert model.integrator == expected


def test_core_reset_clears_east_words():
    reference = stepped_model(quiet_case(), 400)
    first = next(edge for edge in reference.div2_edge_list if edge >= 300)
    case = quiet_case()
    case.core_reset(first, 100)

    # A delivered block leaves its first word at the edge that samples
    # rst_core_n low, with ALARM set.
    block = qm.Block(7, 0)
    block.delivered = True
    block.hash = (3 << 128) | (2 << 64) | 1

    def inject(model):
        model.phase_reg = block
        model.div2_regs[qm.ALARM] = 1

    model = stepped_model(case, first + 40, {first: inject})
    changes = dict(model.east_changes)
    assert changes[first] == (1, 1, 7, 1)
    restart = [edge for edge in model.div2_edge_list if edge > first]
    assert restart[:2] == [first + 7, first + 9]
    assert [(n, word) for n, _, word in model.east_cleared] == [(first + 7, 1), (first + 9, 2)]
    assert changes[first + 7] == (1, 0, 0, 0)
    assert first + 9 not in changes
    assert block.words_sent == 1
