# Model self-check

import sys
from dataclasses import replace

import numpy as np

import pucch_model as pm
from pucch_signal import Channel, F1User, F2User, SlotPlan, re_lines, slot_grid

RESULTS = {'passed': 0, 'failed': 0}


def check(name, condition, detail=''):
    if condition:
        RESULTS['passed'] += 1
        print(f'PASS {name}')
    else:
        RESULTS['failed'] += 1
        print(f'FAIL {name} {detail}')


# Rounding and saturation
def test_rounding():
    check('rnd of -3 by 1', pm.rnd(-3, 1) == -1)
    check('rnd of 3 by 1', pm.rnd(3, 1) == 2)
    check('rnd of -1 by 1', pm.rnd(-1, 1) == 0)
    check('rnd by 0', pm.rnd(-7, 0) == -7)
    check('sat12 high', pm.sat(5000, 12) == 2047)
    check('sat12 low', pm.sat(-5000, 12) == -2048)


# Coefficient table
def test_coefficients():
    expected = [(256, 0), (247, -66), (222, -128), (181, -181), (128, -222), (66, -247), (0, -256)]
    got = [tuple(int(v) for v in pm.COEFF[:, q]) for q in range(7)]
    check('coefficients q = 0 to 6', got == expected, got)


# Tables against TS 36.212 table 5.2.3.3-1 and TS 36.211 table 5.5.1.2-1
RM_ROWS = '''
1100000000110 1110000001110 1001001011111 1011000010111 1111000100111
1100101110111 1010101011111 1001100110111 1101100101111 1011101001111
1010011101111 1110011010111 1001010111111 1101010101111 1000110100101
1100111101101 1110111001011 1001110010011 1101111100000 1000011000000
'''.split()

PHI_ROWS = {
    0: '-1 1 3 -3 3 3 1 1 3 1 -3 3',
    13: '3 3 -3 3 -3 1 1 3 -1 -3 3 3',
    29: '3 -3 -3 -1 -1 -3 -1 3 -3 3 1 -1',
}


def test_tables():
    rows = [[int(c) for c in row] for row in RM_ROWS]
    check('RM basis', pm.RM_BASIS.tolist() == rows)
    for u, row in PHI_ROWS.items():
        check(f'base sequence u = {u}', pm.PHI[u].tolist() == [int(v) for v in row.split()])
    check('cover codes orthogonal', (pm.COVERS @ pm.COVERS.T == 4 * np.eye(4)).all())


# DFT against numpy
def test_dft():
    rng = np.random.default_rng(1)
    worst = 0.0
    bound = 12 * 170 * np.sqrt(2) * (np.sqrt(2) / 2) / 512 + 0.5
    for _ in range(200):
        d = rng.integers(-170, 171, (2, 7, 12))
        t = pm.dft12(d)
        reference = np.fft.fft(d[0] + 1j * d[1], axis=-1) / 2
        worst = max(worst, np.max(np.abs(t[0] - reference.real)), np.max(np.abs(t[1] - reference.imag)))
    check(f'DFT within {bound:.2f} of numpy (worst {worst:.2f})', worst <= bound)


# Gold sequence
def gold_independent(c_init, count):
    x1 = 1
    x2 = c_init
    out = []
    for n in range(1600 + count):
        if n >= 1600:
            out.append((x1 ^ x2) & 1)
        x1 = (x1 >> 1) | ((((x1 >> 3) ^ x1) & 1) << 30)
        x2 = (x2 >> 1) | ((((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1) << 30)
    return out


def test_gold():
    for c_init in (0, 1, 101, 503, 0x1234567):
        ours = list(pm.gold_sequence(c_init, 64))
        check(f'Gold sequence c_init {c_init}', ours == gold_independent(c_init, 64))
    c = gold_independent(101, 56 * 3 + 64)
    value = sum(c[56 * 3 + 8 * 2 + i] << i for i in range(8))
    check('ncs_cell slot 3 symbol 2', pm.ncs_cell(101, 3, 2) == value)


# RM decoding
def test_rm():
    rng = np.random.default_rng(2)
    for a_bits in range(1, 14):
        ok = True
        for u in rng.integers(0, 1 << a_bits, 8):
            coded = pm.rm_encode([(int(u) >> i) & 1 for i in range(a_bits)])
            sb = [100 * (1 - 2 * c) for c in coded]
            best, metric = pm.rm_decode(sb, a_bits)
            ok = ok and best == u and metric == 2000
        check(f'RM decode of clean codewords, A = {a_bits}', ok)
    check('RM tie takes the first candidate', pm.rm_decode([0] * 20, 13) == (0, 0))
    sb = [0] * 20
    sb[19] = 5
    best, _ = pm.rm_decode(sb, 6)
    check('RM tie between several best', best == 0)


# Ring image
def test_ring():
    cfg = pm.Config(enable=1, delta_shift=3, cell_id=300, wlen=(1, 2, 3), wlen2=2, in_shift=5, f1_shift=2,
                    f2_shift=1, soft_shift=17, thr_f1=1000, thr_f2=40000, noise_floor=77,
                    group=tuple(range(20)))
    check('ring image round trip', pm.decode_ring(pm.encode_ring(cfg)) == cfg)
    image = [0] * 32
    image[12] = 30
    image[13] = 31
    got = pm.decode_ring(image)
    check('ring zero fields and group 30, 31', got.delta_shift == 1 and got.wlen == (1, 1, 1)
          and got.group[:2] == (0, 1))


# Noiseless decisions
def test_noiseless():
    rng = np.random.default_rng(3)
    cfg = pm.Config(enable=1, delta_shift=1, cell_id=77, wlen=(1, 2, 3), wlen2=1, in_shift=4, f1_shift=1,
                    soft_shift=11, thr_f1=256, thr_f2=768, noise_floor=56,
                    group=tuple(int(u) for u in rng.integers(0, 30, 20)))
    channel = Channel(snr_db=200)
    f2 = [F2User((0, 0), (k, (k + 5) % 12), 13, int(rng.integers(0, 8192))) for k in range(12)]
    store = pm.Store()
    for ns in (4, 5):
        plan = SlotPlan()
        plan.f2_users = f2
        for user in f2:
            plan.add_f2(user, ns & 1)
        users = []
        for position in range(24):
            kind = position % 3
            bits = ((position >> 1) & 1, (position >> 2) & 1)
            users.append(F1User(3, position % 12, position // 12, kind, bits, s_odd=position % 2,
                                dtx=False))
        plan.f1_users = users
        for user in users:
            plan.add_f1(user)
        grid = slot_grid(ns, cfg, plan.f1_users, plan.f2_users, rng, channel)
        outcome = pm.process_slot(ns, grid, cfg, plan.words(), store)
        truths = plan.truths()
        wrong = [i for i, d in outcome.decisions.items() if d != truths[i]]
        check(f'noiseless format 1 decisions, slot {ns}', not wrong, wrong)
    _, decisions = pm.decode_subframe(5, outcome.walk, outcome.prb_noise, cfg, store)
    wrong = [i for i, d in decisions.items() if d != truths[i]]
    check('noiseless format 2 decoding', not wrong and len(decisions) == 12, wrong)


# Descriptor walk
def test_walk():
    w = pm.descriptor_word
    page = [
        w(prb=1, ncs=0, noc=0),
        w(prb=6, ncs=0),
        w(prb=1, ncs=12),
        w(prb=1, ncs=1, noc=3),
        w(prb=0, ncs=2),
        w(prb=1, fmt2=1, ncs=2, a_bits=5),
        w(prb=2, fmt2=1, ncs=3, a_bits=0),
        w(prb=2, fmt2=1, ncs=3, a_bits=14),
        w(prb=2, fmt2=1, ncs=3, a_bits=13),
        w(prb=2, ncs=4),
    ]
    walk = pm.walk_descriptors(page)
    check('skips: range, order, format', [r.desc.index for r in walk.f1] == [0]
          and [r.desc.index for r in walk.f2] == [8], (walk.f1, walk.f2))
    check('PRB formats', walk.prb_fmt2 == [0, 0, 1, 0, 0, 0])
    page = [w(prb=0, ncs=i % 12, noc=i % 3) for i in range(37)]
    walk = pm.walk_descriptors(page)
    check('37th format 1 resource of a PRB', len(walk.f1) == 36)
    page = [w(prb=0, fmt2=1, ncs=i % 12, a_bits=4) for i in range(13)]
    walk = pm.walk_descriptors(page)
    check('13th format 2 resource of a PRB', len(walk.f2) == 12)
    page = [w(prb=p, fmt2=1, ncs=i, a_bits=4) for p in range(3) for i in range(12)]
    page += [w(prb=4, ncs=i) for i in range(3)]
    walk = pm.walk_descriptors(page)
    check('store room after 36 format 2', len(walk.f2) == 36 and len(walk.f1) == 2)
    page = [w(prb=p, ncs=i % 12, noc=(i // 12) % 3) for p in range(4) for i in range(32)]
    walk = pm.walk_descriptors(page[:127] + [w(prb=5, fmt2=1, ncs=0, a_bits=3)])
    check('store room for format 2 after 127 format 1', len(walk.f1) == 127 and len(walk.f2) == 0)
    check('format 2 halves', pm.f2_half(0, 0) == 249 and pm.f2_half(35, 6) == 10)


# Input writer
def test_writer():
    detector = pm.Detector()
    detector.ring(pm.encode_ring(pm.Config(enable=1)))
    detector.apply()
    grid = np.zeros((2, pm.ANTENNAS, pm.SYMBOLS, pm.SUBCARRIERS), dtype=np.int64)
    got = [detector.slot(ns, grid, count)[0] for ns, count in ((4, 504), (4, 504), (5, 504), (6, 504), (9, 504),
                                                                (12, 504), (13, 100), (7, 504), (8, 504))]
    expected = ['released', 'ignored', 'released', 'released', 'ignored', 'released', 'partial', 'released',
                'released']
    check('writer repeat, jump and partial slot', got == expected, got)
    check('writer partial slot ended by a slot start counted', detector.dropped_total == 1, detector.dropped_total)


# Result words
def test_words():
    d = pm.parse_descriptor(5, pm.descriptor_word(kind=2, prb=3, ncs=4, noc=1, tag=0xA5))
    word = pm.f1_word(7, d, 1, 1, 0, 12345)
    check('format 1 word', word == (7 << 57) | (3 << 54) | (5 << 47) | (0xA5 << 39) | (1 << 38) | (2 << 36)
          | (1 << 35) | 12345)
    d = pm.parse_descriptor(9, pm.descriptor_word(fmt2=1, prb=2, a_bits=13, tag=3))
    word = pm.f2_word(1, d, 0, 0x1ABC, -5)
    check('format 2 word', word == (1 << 62) | (1 << 57) | (2 << 54) | (9 << 47) | (3 << 39) | (13 << 34)
          | (0x1ABC << 21) | (0x1FFB << 8))
    check('erasure word', pm.erasure_word(3, d) == (2 << 62) | (3 << 57) | (2 << 54) | (9 << 47) | (3 << 39)
          | (13 << 34))


# Format 1b constellation
def test_constellation():
    from pucch_signal import f1_symbol
    table = {(0, 0): 1, (0, 1): -1j, (1, 0): 1j, (1, 1): -1}
    for bits, symbol in table.items():
        user = F1User(0, 0, 0, 2, bits, s_odd=0, dtx=False)
        check(f'1b symbol for {bits[0]}{bits[1]}', abs(f1_symbol(user) - symbol) < 1e-9, f1_symbol(user))
        scaled = symbol * 1000
        _, b0, b1 = pm.decide_f1(int(scaled.real), int(scaled.imag), 1 << 20, 1, 2, 0, 1)
        check(f'1b decision for {bits[0]}{bits[1]}', (b0, b1) == bits, (b0, b1))



# Behaviour checks of the descriptor, window, input and ring changes
def behaviour_config(seed, **changes):
    rng = np.random.default_rng(seed)
    cfg = pm.Config(enable=1, delta_shift=1, cell_id=int(rng.integers(0, 504)), wlen=(1, 2, 3), wlen2=1,
                    in_shift=4, f1_shift=1, soft_shift=11, thr_f1=256, thr_f2=768, noise_floor=56,
                    group=tuple(int(u) for u in rng.integers(0, 30, 20)))
    return replace(cfg, **changes)


def f2_subframe(cfg, ns, users, rng, channel):
    store = pm.Store()
    for slot in (ns, ns + 1):
        plan = SlotPlan()
        plan.f2_users = users
        for user in users:
            plan.add_f2(user, slot & 1)
        grid = slot_grid(slot, cfg, [], users, rng, channel)
        outcome = pm.process_slot(slot, grid, cfg, plan.words(slot, cfg.cell_id), store)
    _, decisions = pm.decode_subframe(ns + 1, outcome.walk, outcome.prb_noise, cfg, store)
    truths = plan.truths()
    return {index: (decision, truths[index]) for index, decision in decisions.items()}


def test_c1_scrambling():
    rng = np.random.default_rng(41)
    cfg = behaviour_config(41)
    channel = Channel(snr_db=30)
    for label, infos in (('information bits 0', [0] * 6), ('random bits', [int(v) for v in rng.integers(0, 16, 6)])):
        users = [F2User((1, 1), (2 * k, (2 * k + 5) % 12), 4, infos[k], rnti=int(rng.integers(1, 65524)))
                 for k in range(6)]
        got = f2_subframe(cfg, 4, users, rng, channel)
        wrong = {i: pair for i, pair in got.items() if pair[0] != pair[1]}
        check(f'R19 scrambled format 2, A = 4, {label}, decoded to its bits', len(got) == 6 and not wrong, wrong)
    users = [F2User((0, 0), (k, (k + 3) % 12), int(rng.choice([6, 11, 13])), 0, rnti=int(rng.integers(1, 65524)))
             for k in range(4)]
    for user in users:
        user.info = int(rng.integers(0, 1 << user.a_bits))
    got = f2_subframe(cfg, 8, users, rng, channel)
    wrong = {i: pair for i, pair in got.items() if pair[0] != pair[1]}
    check('R19 scrambled format 2, A = 6 to 13, decoded to its bits', len(got) == 4 and not wrong, wrong)


def delayed_users(seed):
    rng = np.random.default_rng(seed)
    cfg = behaviour_config(42, delta_shift=2)
    channel = Channel(snr_db=6)
    decisions = []
    for ns in range(4, 10):
        plan = SlotPlan()
        for noc in range(3):
            user = F1User(noc + 1, int(rng.integers(0, 12)), noc, kind=2, bits=random_pair(rng), delay=0.5)
            plan.f1_users.append(user)
            plan.add_f1(user)
        grid = slot_grid(ns, cfg, plan.f1_users, [], rng, channel)
        outcome = pm.process_slot(ns, grid, cfg, plan.words(), pm.Store())
        truths = plan.truths()
        decisions += [(ns, i, d, truths[i]) for i, d in outcome.decisions.items()]
    return decisions


def test_c2_window_phase():
    wrong = [entry for entry in delayed_users(42) if entry[2] != entry[3]]
    check('R20 format 1b delayed by half a tap, window 2, 6 dB, 18 users detected with their bits', not wrong, wrong)

    # Repeat with the members summed unturned
    turn = pm.rotate_member
    pm.rotate_member = lambda v, i: v
    try:
        plain = delayed_users(42)
    finally:
        pm.rotate_member = turn
    missed = [entry for entry in plain if entry[2][0] == 0]
    check('R20 same users without the turn reported DTX', len(missed) == len(plain), len(missed))


def random_pair(rng):
    return tuple(int(bit) for bit in rng.integers(0, 2, 2))


def page_words(ns, plan):
    return [ns] + plan.words(ns)


def f1_plan(prbs, rng, delta=1):
    plan = SlotPlan()
    for prb in prbs:
        for ncs in range(0, 12, 3 * delta):
            user = F1User(prb, ncs, int(rng.integers(0, 3)), kind=1, bits=(int(rng.integers(0, 2)), 0))
            plan.f1_users.append(user)
            plan.add_f1(user)
    return plan


def test_c5_prbs():
    rng = np.random.default_rng(45)
    cfg = behaviour_config(45, n_prb=4)
    image = pm.encode_ring(cfg)
    check('R23 ring byte 2 bits 3:1 carry n_prb', (image[2] >> 1) & 7 == 4 and pm.decode_ring(image).n_prb == 4)
    check('R23 n_prb field 0 and 7 read as 6', pm.decode_ring([0] * 32).n_prb == 6
          and pm.decode_ring([0, 0, 14] + [0] * 29).n_prb == 6)
    plan = f1_plan((0, 3), rng)
    plan.add_word(pm.descriptor_word(prb=4, ncs=0), None)
    grid = slot_grid(6, cfg, plan.f1_users, [], rng, Channel())
    detector = pm.Detector()
    detector.ring(image)
    detector.apply()
    detector.desc(page_words(6, plan))
    state, outcome, words = detector.slot(6, grid, 336)
    truths = plan.truths()
    wrong = [i for i, d in outcome.decisions.items() if d != truths[i]] if outcome else ['no outcome']
    check('R23 slot of 336 REs per antenna at n_prb 4 completes with its results',
          state == 'complete' and len(words) == 8 and not wrong, (state, len(words), wrong))
    check('R23 descriptor at PRB 4 skipped at n_prb 4', outcome is not None and len(outcome.walk.skipped) == 1)
    check('R23 noise over the four format 1 PRBs', outcome is not None and len(outcome.prb_noise) == 4)
    check('R23 RE lines of a slot at n_prb 4', len(re_lines(6, grid, 4)) == 336)


def test_c3_pages():
    rng = np.random.default_rng(43)
    cfg = behaviour_config(43)
    channel = Channel()
    plans = {ns: f1_plan((ns % 3,), rng) for ns in range(2, 8)}
    grids = {ns: slot_grid(ns, cfg, plans[ns].f1_users, [], rng, channel) for ns in plans}
    detector = pm.Detector()
    detector.ring(pm.encode_ring(cfg))
    detector.apply()
    detector.desc(page_words(2, plans[2]))
    detector.desc(page_words(3, plans[3]))
    got = {}
    for ns, count, lost in ((2, 504, False), (3, 503, True), (4, 504, False), (5, 504, False)):
        if ns == 4:
            detector.desc(page_words(4, plans[4]))
            detector.desc(page_words(5, plans[5]), wait=False)
        got[ns] = detector.slot(ns, grids[ns], count, lost=lost)
    own = {ns: pm.process_slot(ns, grids[ns], cfg, plans[ns].words(ns), pm.Store()).words for ns in plans}
    print(f'  slot states {[(ns, state, len(words)) for ns, (state, _, words) in got.items()]}')
    check('R21 slots after a lost RE use their own pages', got[2][2] == own[2] and got[4][2] == own[4]
          and got[5][2] == own[5])
    check('R21 stale page of the lost odd slot discarded at the next odd slot start', detector.pages[1] is None)
    check('R21 lost slot counted as dropped', detector.dropped_total == 1, detector.dropped_total)
    detector.desc(page_words(6, plans[6]))
    detector.desc(page_words(9, plans[7]))
    _, _, words = detector.slot(6, grids[6])
    check('R21 page numbered for its slot used', words == own[6])
    _, _, words = detector.slot(7, grids[7])
    check('R21 page for a later slot stays loaded', not words and detector.pages[1] is not None)
    detector.slot(8, grids[2])
    detector.slot(9, grids[3])
    check('R21 page used by its slot after waiting', detector.pages[1] is None)
    detector.desc([23] + plans[3].words(3))
    detector.slot(10, grids[2])
    detector.slot(11, grids[3], 100)
    check('R21 header number above 19 stale at the next slot start of its parity', detector.pages[1] is None)


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def test_c4_copy_timing():
    rng = np.random.default_rng(44)
    cfg = behaviour_config(44)
    users = [F2User((1, 1), (k, k), 13, int(rng.integers(0, 8192)), rnti=100 + k) for k in range(4)]
    detector = pm.Detector()
    detector.ring(pm.encode_ring(cfg))
    detector.apply()
    for ns in (2, 3):
        plan = SlotPlan()
        plan.f2_users = users
        for user in users:
            plan.add_f2(user, ns & 1)
        detector.desc([ns] + plan.words(ns, cfg.cell_id))
    detector.slot(2, slot_grid(2, cfg, [], users, rng, Channel()))
    detector.ring(pm.encode_ring(replace(cfg, soft_shift=9)))
    detector.apply(wait=False)
    check('R22 apply after an even slot waits for the subframe boundary', detector.config.soft_shift == 11)
    _, _, words = detector.slot(3, slot_grid(3, cfg, [], users, rng, Channel()))
    metrics = [signed((word >> 8) & 0x1FFF, 13) for word in words if word >> 62 == 1]
    check('R22 copy after the odd slot, its decoder keeps the old configuration',
          detector.config.soft_shift == 9 and len(metrics) == 4 and max(abs(m) for m in metrics) < 1000, metrics)


def test_c6_timeout():
    rng = np.random.default_rng(46)
    cfg = behaviour_config(46)
    new = replace(cfg, thr_f1=300, f1_shift=2)
    plans = {ns: f1_plan((1,), rng) for ns in range(2, 6)}
    grids = {ns: slot_grid(ns, cfg, plans[ns].f1_users, [], rng, Channel()) for ns in plans}
    detector = pm.Detector()
    detector.ring(pm.encode_ring(cfg))
    detector.apply()
    detector.desc(page_words(2, plans[2]))
    detector.desc(page_words(3, plans[3]))
    detector.slot(2, grids[2], 3 * 72 + 10)
    detector.ring(pm.encode_ring(new))
    detector.apply(wait=False)
    detector.idle(18000)
    check('R24 time-out ends the stopped slot and the apply completes', detector.config == new and not detector.pending)
    check('R24 slot ended by the time-out counted as dropped', detector.dropped_total == 1, detector.dropped_total)
    _, _, words = detector.slot(3, grids[3])
    expected = pm.process_slot(3, grids[3], new, plans[3].words(3), pm.Store()).words
    check('R24 traffic after the time-out uses the new image', words == expected)
    detector.desc(page_words(4, plans[4]), wait=False)
    _, _, words = detector.slot(4, grids[4])
    detector.ring(pm.encode_ring(cfg))
    detector.apply(wait=False)
    detector.idle(18000)
    check('R24 time-out after an even slot lets the apply complete, nothing dropped',
          len(words) == 4 and detector.config == cfg and detector.dropped_total == 1
          and detector.store.slot[0] is None, (len(words), detector.dropped_total, detector.store.slot))
    detector.desc(page_words(5, plans[5]))
    state, _, words = detector.slot(5, grids[5])
    check('R24 odd slot after the time-out accepted as a fresh start', state == 'complete' and len(words) == 4)
    other = pm.Detector()
    other.ring(pm.encode_ring(cfg))
    other.apply()
    other.slot(2, grids[2], 100)
    other.idle(17000)
    other.slot(3, grids[3])
    check('R24 partial slot ended by a fault counted as dropped', other.dropped_total == 1, other.dropped_total)
    other.slot(4, grids[4], 100)
    other.reset_core()
    check('R24 core reset counts nothing', other.dropped_total == 1, other.dropped_total)

def main():
    tests = [test_rounding, test_tables, test_coefficients, test_dft, test_gold, test_rm, test_ring, test_noiseless,
             test_constellation,
             test_walk, test_writer, test_words, test_c1_scrambling, test_c2_window_phase, test_c3_pages,
             test_c4_copy_timing, test_c5_prbs, test_c6_timeout]
    for test in tests:
        print(f'running {test.__name__[5:]}', flush=True)
        try:
            test()
        except Exception as error:
            check(test.__name__[5:], False, repr(error))
    print(f'{RESULTS["passed"]} passed, {RESULTS["failed"]} failed')
    return 1 if RESULTS['failed'] else 0


if __name__ == '__main__':
    sys.exit(main())
