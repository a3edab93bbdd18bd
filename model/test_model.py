# Model self-check

import sys

import numpy as np

import pucch_model as pm
from pucch_signal import Channel, F1User, F2User, SlotPlan, slot_grid

RESULTS = {'passed': 0, 'failed': 0}


def check(name, condition, detail=''):
    if condition:
        RESULTS['passed'] += 1
        print(f'pass {name}')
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
    writer = pm.Writer()
    got = [writer.feed(ns, count) for ns, count in ((4, 504), (4, 504), (5, 504), (6, 504), (9, 504), (12, 504),
                                                    (13, 100), (7, 504), (8, 504))]
    expected = ['complete', 'ignored', 'complete', 'complete', 'ignored', 'complete', 'partial', 'complete',
                'complete']
    check('writer repeat, jump and partial slot', got == expected, got)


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


def main():
    tests = [test_rounding, test_tables, test_coefficients, test_dft, test_gold, test_rm, test_ring, test_noiseless,
             test_constellation,
             test_walk, test_writer, test_words]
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
