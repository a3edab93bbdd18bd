# Fixed-point width study

import time
from dataclasses import replace

import numpy as np

import pucch_model as pm
from pucch_signal import Channel, F1User, F2User, SlotPlan, quantize, slot_grid_float

F1_SNR_DB = (-12, -9, -6)
F2_SNR_DB = (-9, -6, -3)
F1_SLOTS = 30
F2_SUBFRAMES = 12


# Floating-point chain
def float_transform(block, u, ncs, cfg):
    n = np.arange(12)
    q = (3 * pm.PHI[u][None, :] + 2 * np.array(ncs)[:, None] * n[None, :]) % 24
    d = block * np.exp(-2j * np.pi * q / 24) / 2 ** cfg.in_shift
    return np.fft.fft(d, axis=-1) / 2


def float_lane_f1(block, u, ncs, cfg):
    t = float_transform(block, u, ncs, cfg)
    dd = pm.COVERS @ t[list(pm.F1_DATA_SYMBOLS)]
    phase = np.exp(-2j * np.pi * np.outer(np.arange(3), np.arange(3)) / 3)
    rr = phase @ t[list(pm.F1_DMRS_SYMBOLS)]
    w = cfg.window
    scale = 2.0 ** cfg.f1_shift
    data = pm.window_sum(dd[:3], w) / scale
    channel = pm.window_sum(rr, w) / scale
    noise = np.sum(np.abs(dd[3] / scale) ** 2)
    return data, channel, noise


def float_lane_f2(block, u, ncs, cfg):
    t = float_transform(block, u, ncs, cfg)
    return pm.window_sum(t, cfg.wlen2) / 2.0 ** cfg.f2_shift


def float_slot(ns, grid, cfg, words):
    walk = pm.walk_descriptors(words)
    u = cfg.group[ns]
    ncs = pm.slot_ncs(cfg.cell_id, ns)
    decisions = {}
    noise = []
    f2_values = {}
    for prb in range(pm.PRBS):
        block = grid[:, :, 12 * prb:12 * prb + 12]
        if walk.prb_fmt2[prb]:
            for res in walk.f2:
                if res.desc.prb == prb:
                    f2_values[res.position] = [float_lane_f2(block[a], u, ncs, cfg)[:, res.desc.ncs] for a in range(4)]
            continue
        lanes = [float_lane_f1(block[a], u, ncs, cfg) for a in range(4)]
        prb_noise = sum(lane[2] for lane in lanes)
        noise.append(prb_noise)
        for res in walk.f1:
            d = res.desc
            if d.prb != prb:
                continue
            y = np.array([lane[0][d.noc, d.ncs] for lane in lanes])
            h = np.array([lane[1][d.noc, d.ncs] for lane in lanes])
            z = np.sum(np.conj(h) * y)
            energy = np.sum(np.abs(h) ** 2)
            decisions[d.index] = pm.decide_f1(z.real, z.imag, energy, prb_noise, d.kind, d.s_odd, cfg.thr_f1)
    return decisions, noise, f2_values, walk


def float_decode(values_even, values_odd, noise, cfg, walk):
    n2 = np.mean(noise)
    decisions = {}
    for res in walk.f2:
        sb = []
        energy = 0.0
        for v in (values_even[res.position], values_odd[res.position]):
            g = [vv[1] + vv[5] for vv in v]
            energy += sum(abs(gg) ** 2 for gg in g)
            for l in pm.F2_DATA_SYMBOLS:
                z = sum(np.conj(gg) * vv[l] for gg, vv in zip(g, v))
                sb += [z.real / 2 ** cfg.soft_shift, z.imag / 2 ** cfg.soft_shift]
        metrics = (1 - 2 * pm.rm_codewords(res.desc.a_bits)) @ np.array(sb)
        decisions[res.desc.index] = (int(256 * energy > cfg.thr_f2 * n2), int(np.argmax(metrics)))
    return decisions


# Experiments
def study_config(seed):
    rng = np.random.default_rng(seed)
    return pm.Config(enable=1, delta_shift=1, cell_id=211, wlen=(1, 2, 3), wlen2=1, in_shift=4, f1_shift=1,
                     f2_shift=0, soft_shift=11, thr_f1=40, thr_f2=128, noise_floor=56,
                     group=tuple(int(u) for u in rng.integers(0, 30, 20)))


def fixed_variants(cfg):
    return {
        'fixed, in_shift 4': cfg,
        'fixed, in_shift 6': replace(cfg, in_shift=6, f1_shift=0, soft_shift=7, thr_f2=cfg.thr_f2 // 4),
    }


def f1_trial(cfg, snr_db, rng):
    channel = Channel(snr_db=snr_db, fading=True)
    variants = fixed_variants(cfg)
    counts = {name: np.zeros(5) for name in ['float'] + list(variants)}
    for slot in range(F1_SLOTS):
        ns = 2 * (slot % 10)
        plan = SlotPlan()
        for ncs in range(12):
            for noc in range(3):
                user = F1User(5, ncs, noc, kind=2, bits=tuple(int(b) for b in rng.integers(0, 2, 2)),
                              dtx=(ncs + noc + slot) % 2 == 1)
                plan.f1_users.append(user)
                plan.add_f1(user)
        grid = slot_grid_float(ns, cfg, plan.f1_users, [], rng, channel)
        truths = plan.truths()
        results = {'float': float_slot(ns, grid, cfg, plan.words())[0]}
        for name, variant in variants.items():
            results[name] = pm.process_slot(ns, quantize(grid), variant, plan.words(), pm.Store()).decisions
        for name, decisions in results.items():
            for index, decision in decisions.items():
                truth = truths[index]
                if truth[0]:
                    counts[name] += [1, 0, 1 - decision[0], decision[0] and decision[1:] != truth[1:], 0]
                else:
                    counts[name] += [0, 1, 0, 0, decision[0]]
    return counts


def f2_trial(cfg, snr_db, rng):
    channel = Channel(snr_db=snr_db, fading=True)
    variants = fixed_variants(cfg)
    errors = {name: [0, 0, 0] for name in ['float'] + list(variants)}
    for subframe in range(F2_SUBFRAMES):
        ns = 2 * (subframe % 10)
        users = [F2User((2, 3), (k, (k + 7) % 12), 13, int(rng.integers(0, 8192))) for k in range(12)]
        plans = []
        grids = []
        for parity in range(2):
            plan = SlotPlan()
            plan.f2_users = users
            for user in users:
                plan.add_f2(user, parity)
            plans.append(plan)
            grids.append(slot_grid_float(ns + parity, cfg, [], users, rng, channel))
        truths = plans[1].truths()
        float_even = float_slot(ns, grids[0], cfg, plans[0].words())
        float_odd = float_slot(ns + 1, grids[1], cfg, plans[1].words())
        results = {'float': float_decode(float_even[2], float_odd[2], float_odd[1], cfg, float_odd[3])}
        for name, variant in variants.items():
            store = pm.Store()
            pm.process_slot(ns, quantize(grids[0]), variant, plans[0].words(), store)
            odd = pm.process_slot(ns + 1, quantize(grids[1]), variant, plans[1].words(), store)
            results[name] = pm.decode_subframe(ns + 1, odd.walk, odd.prb_noise, variant, store)[1]
        for name, decisions in results.items():
            for index, decision in decisions.items():
                errors[name][0] += 1
                errors[name][1] += decision[1] != truths[index][1]
                errors[name][2] += 1 - decision[0]
    return errors


def main():
    began = time.time()
    rng = np.random.default_rng(7)
    cfg = study_config(7)
    print('format 1b, 18 users and 18 DTX positions in a PRB, Rayleigh fading on four antennas')
    print(f'{"SNR dB":>7} {"chain":<18} {"missed":>8} {"false":>8} {"bit err":>8}')
    for snr_db in F1_SNR_DB:
        counts = f1_trial(cfg, snr_db, rng)
        for name, c in counts.items():
            sent, silent, missed, wrong, false = c
            print(f'{snr_db:>7} {name:<18} {missed / sent:>8.4f} {false / silent:>8.4f} {wrong / sent:>8.4f}',
                  flush=True)
    print('format 2, A = 13, 12 users in a PRB over both slots, Rayleigh fading on four antennas')
    print(f'{"SNR dB":>7} {"chain":<18} {"blocks":>7} {"BLER":>8} {"missed":>8}')
    for snr_db in F2_SNR_DB:
        errors = f2_trial(cfg, snr_db, rng)
        for name, (blocks, wrong, missed) in errors.items():
            print(f'{snr_db:>7} {name:<18} {blocks:>7} {wrong / blocks:>8.4f} {missed / blocks:>8.4f}', flush=True)
    print(f'study took {time.time() - began:.1f} s')


if __name__ == '__main__':
    main()
