# PUCCH signal generator

from dataclasses import dataclass, field

import numpy as np

from pucch_model import (ANTENNAS, F1_DATA_SYMBOLS, F1_DMRS_SYMBOLS, F2_DATA_SYMBOLS, F2_DMRS_SYMBOLS, PHI,
                         SUBCARRIERS, SYMBOLS, descriptor_word, gold_sequence, ncs_cell, rm_encode)


@dataclass
class F1User:
    prb: int
    ncs: int
    noc: int
    kind: int = 0
    bits: tuple = (0, 0)
    s_odd: int = 0
    dtx: bool = False
    taps: int = 1
    gain: float = 1.0
    delay: float = 0.0


@dataclass
class F2User:
    prb: tuple
    ncs: tuple
    a_bits: int
    info: int
    dtx: bool = False
    taps: int = 1
    rnti: int = None
    delay: float = 0.0

    def coded_bits(self):
        return rm_encode([(self.info >> i) & 1 for i in range(self.a_bits)])

    def scrambling(self, ns, cell_id):
        if self.rnti is None:
            return [0] * 20
        return scrambling_sequence(ns, cell_id, self.rnti)

    def scr_field(self, ns, cell_id):
        sequence = self.scrambling(ns, cell_id)[10 * (ns & 1):10 * (ns & 1) + 10]
        return sum(bit << i for i, bit in enumerate(sequence))


# Format 2 scrambling of TS 36.211 section 5.4.2
def scrambling_sequence(ns, cell_id, rnti):
    c_init = ((ns // 2 + 1) * (2 * cell_id + 1) << 16) + rnti
    return [int(bit) for bit in gold_sequence(c_init, 20)]


def scr_bits(scr):
    return ((scr & 0x3F) << 8) | (((scr >> 6) & 3) << 18) | (((scr >> 8) & 3) << 28)


@dataclass
class Channel:
    level: float = 320.0
    snr_db: float = 6.0
    fading: bool = False
    delay_power: float = 0.3


# Modulation
def f1_symbol(user):
    if user.kind == 1:
        return complex(1 - 2 * user.bits[0])
    if user.kind == 2:
        p = 1 - 2 * user.bits[0]
        m = 1 - 2 * user.bits[1]
        return ((p + m) + 1j * (m - p)) / 2
    return 1.0 + 0j


def qpsk(b0, b1):
    return ((1 - 2 * b0) + 1j * (1 - 2 * b1)) / np.sqrt(2)


def f2_symbols(user, parity, ns=0, cell_id=0):
    coded = [bit ^ c for bit, c in zip(user.coded_bits(), user.scrambling(ns, cell_id))]
    return [qpsk(coded[10 * parity + 2 * i], coded[10 * parity + 2 * i + 1]) for i in range(5)]


# Sequences
def base_sequence(u):
    return np.exp(1j * np.pi * PHI[u] / 4)


def shifted_sequence(u, cell_id, ns, l, ncs):
    n = np.arange(12)
    total = (ncs_cell(cell_id, ns, l) + ncs) % 12
    return base_sequence(u) * np.exp(2j * np.pi * total * n / 12)


# Channel
def channel_response(rng, taps, channel, delay=0.0):
    powers = np.array([1.0] + [channel.delay_power] * (taps - 1))
    powers = powers / powers.sum()
    if channel.fading:
        gains = np.sqrt(powers / 2)[None, :] * (rng.standard_normal((ANTENNAS, taps))
                                                + 1j * rng.standard_normal((ANTENNAS, taps)))
    else:
        phases = np.exp(2j * np.pi * rng.random((ANTENNAS, taps)))
        gains = np.sqrt(powers)[None, :] * phases
    n = np.arange(12)
    ramp = np.exp(-2j * np.pi * np.outer(np.arange(taps) + delay, n) / 12)
    return gains @ ramp


# Transmitted PRB-slot of one user
def f1_prb_slot(user, u, cell_id, ns):
    out = np.zeros((SYMBOLS, 12), dtype=complex)
    s = 1j if user.s_odd else 1.0
    d0 = f1_symbol(user)
    cover = [[1, 1, 1, 1], [1, -1, 1, -1], [1, -1, -1, 1]][user.noc]
    for m, l in enumerate(F1_DATA_SYMBOLS):
        out[l] = s * cover[m] * d0 * shifted_sequence(u, cell_id, ns, l, user.ncs)
    for m, l in enumerate(F1_DMRS_SYMBOLS):
        out[l] = np.exp(2j * np.pi * user.noc * m / 3) * shifted_sequence(u, cell_id, ns, l, user.ncs)
    return out


def f2_prb_slot(user, parity, u, cell_id, ns):
    out = np.zeros((SYMBOLS, 12), dtype=complex)
    ncs = user.ncs[parity]
    symbols = f2_symbols(user, parity, ns, cell_id)
    for i, l in enumerate(F2_DATA_SYMBOLS):
        out[l] = symbols[i] * shifted_sequence(u, cell_id, ns, l, ncs)
    for l in F2_DMRS_SYMBOLS:
        out[l] = shifted_sequence(u, cell_id, ns, l, ncs)
    return out


# Received slot grid
def slot_grid_float(ns, cfg, f1_users, f2_users, rng, channel):
    u = cfg.group[ns]
    parity = ns & 1
    grid = np.zeros((ANTENNAS, SYMBOLS, SUBCARRIERS), dtype=complex)
    for user in f1_users:
        if user.dtx:
            continue
        h = channel_response(rng, user.taps, channel, user.delay)
        signal = f1_prb_slot(user, u, cfg.cell_id, ns)
        cols = slice(12 * user.prb, 12 * user.prb + 12)
        grid[:, :, cols] += user.gain * channel.level * h[:, None, :] * signal[None, :, :]
    for user in f2_users:
        if user.dtx:
            continue
        h = channel_response(rng, user.taps, channel, user.delay)
        signal = f2_prb_slot(user, parity, u, cfg.cell_id, ns)
        prb = user.prb[parity]
        cols = slice(12 * prb, 12 * prb + 12)
        grid[:, :, cols] += channel.level * h[:, None, :] * signal[None, :, :]
    sigma = channel.level / np.sqrt(2 * 10 ** (channel.snr_db / 10))
    grid += sigma * (rng.standard_normal(grid.shape) + 1j * rng.standard_normal(grid.shape))
    return grid


def quantize(grid):
    values = np.stack([np.round(grid.real), np.round(grid.imag)]).astype(np.int64)
    if np.any(np.abs(values) > 32767):
        raise ValueError('RE level exceeds 16 bits')
    return values


def slot_grid(ns, cfg, f1_users, f2_users, rng, channel):
    return quantize(slot_grid_float(ns, cfg, f1_users, f2_users, rng, channel))


# RE file lines
def re_lines(ns, grid, n_prb=6):
    lines = []
    for l in range(SYMBOLS):
        for sc in range(12 * n_prb):
            word = 0
            for ant in range(ANTENNAS):
                i = int(grid[0, ant, l, sc]) & 0xFFFF
                q = int(grid[1, ant, l, sc]) & 0xFFFF
                word |= ((i << 16) | q) << (32 * ant)
            lines.append(f'{ns} {l} {sc} {word:032x}')
    return lines


# Slot plan
@dataclass
class SlotPlan:
    f1_users: list = field(default_factory=list)
    f2_users: list = field(default_factory=list)
    entries: list = field(default_factory=list)
    keep_order: bool = False

    def add_f1(self, user, kind=None, tag=0, expect=True):
        kind = user.kind if kind is None else kind
        word = descriptor_word(kind=kind, s_odd=user.s_odd, prb=user.prb, ncs=user.ncs, noc=user.noc, tag=tag)
        truth = None
        if expect:
            truth = (0, 0, 0)
            if not user.dtx:
                truth = (1, user.bits[0] if kind in (1, 2) else 0, user.bits[1] if kind == 2 else 0)
        self.entries.append((word, truth, None))

    def add_f2(self, user, parity, tag=0):
        word = descriptor_word(fmt2=1, prb=user.prb[parity], ncs=user.ncs[parity], a_bits=user.a_bits, tag=tag)
        truth = None
        if parity == 1:
            truth = (0, None) if user.dtx else (1, user.info)
        self.entries.append((word, truth, user))

    def add_word(self, word, truth=None):
        self.entries.append((word, truth, None))

    def ordered(self):
        if self.keep_order:
            return list(self.entries)
        return sorted(self.entries, key=lambda entry: (entry[0] >> 24) & 7)

    # Add the scrambling field of the slot to format 2 words
    def words(self, ns=0, cell_id=0):
        words = []
        for word, _, user in self.ordered():
            if user is not None:
                word |= scr_bits(user.scr_field(ns, cell_id))
            words.append(word)
        if words and len(words) < 128:
            words[-1] |= 1 << 31
        return words

    def truths(self):
        return {index: truth for index, (_, truth, _) in enumerate(self.ordered())}
