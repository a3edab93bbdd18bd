# PUCCH detector model

from dataclasses import dataclass, field

import numpy as np

# Tables
PHI = np.array([
    [-1, 1, 3, -3, 3, 3, 1, 1, 3, 1, -3, 3],
    [1, 1, 3, 3, 3, -1, 1, -3, -3, 1, -3, 3],
    [1, 1, -3, -3, -3, -1, -3, -3, 1, -3, 1, -1],
    [-1, 1, 1, 1, 1, -1, -3, -3, 1, -3, 3, -1],
    [-1, 3, 1, -1, 1, -1, -3, -1, 1, -1, 1, 3],
    [1, -3, 3, -1, -1, 1, 1, -1, -1, 3, -3, 1],
    [-1, 3, -3, -3, -3, 3, 1, -1, 3, 3, -3, 1],
    [-3, -1, -1, -1, 1, -3, 3, -1, 1, -3, 3, 1],
    [1, -3, 3, 1, -1, -1, -1, 1, 1, 3, -1, 1],
    [1, -3, -1, 3, 3, -1, -3, 1, 1, 1, 1, 1],
    [-1, 3, -1, 1, 1, -3, -3, -1, -3, -3, 3, -1],
    [3, 1, -1, -1, 3, 3, -3, 1, 3, 1, 3, 3],
    [1, -3, 1, 1, -3, 1, 1, 1, -3, -3, -3, 1],
    [3, 3, -3, 3, -3, 1, 1, 3, -1, -3, 3, 3],
    [-3, 1, -1, -3, -1, 3, 1, 3, 3, 3, -1, 1],
    [3, -1, 1, -3, -1, -1, 1, 1, 3, 1, -1, -3],
    [1, 3, 1, -1, 1, 3, 3, 3, -1, -1, 3, -1],
    [-3, 1, 1, 3, -3, 3, -3, -3, 3, 1, 3, -1],
    [-3, 3, 1, 1, -3, 1, -3, -3, -1, -1, 1, -3],
    [-1, 3, 1, 3, 1, -1, -1, 3, -3, -1, -3, -1],
    [-1, -3, 1, 1, 1, 1, 3, 1, -1, 1, -3, -1],
    [-1, 3, -1, 1, -3, -3, -3, -3, -3, 1, -1, -3],
    [1, 1, -3, -3, -3, -3, -1, 3, -3, 1, -3, 3],
    [1, 1, -1, -3, -1, -3, 1, -1, 1, 3, -1, 1],
    [1, 1, 3, 1, 3, 3, -1, 1, -1, -3, -3, 1],
    [1, -3, 3, 3, 1, 3, 3, 1, -3, -1, -1, 3],
    [1, 3, -3, -3, 3, -3, 1, -1, -1, 3, -1, -3],
    [-3, -1, -3, -1, -3, 3, 1, -1, 1, 3, -3, -3],
    [-1, 3, -3, 3, -1, 3, 3, -3, 3, 3, -1, -1],
    [3, -3, -3, -1, -1, -3, -1, 3, -3, 3, 1, -1],
], dtype=np.int64)

RM_BASIS = np.array([
    [1, 1, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 0],
    [1, 1, 1, 0, 0, 0, 0, 0, 0, 1, 1, 1, 0],
    [1, 0, 0, 1, 0, 0, 1, 0, 1, 1, 1, 1, 1],
    [1, 0, 1, 1, 0, 0, 0, 0, 1, 0, 1, 1, 1],
    [1, 1, 1, 1, 0, 0, 0, 1, 0, 0, 1, 1, 1],
    [1, 1, 0, 0, 1, 0, 1, 1, 1, 0, 1, 1, 1],
    [1, 0, 1, 0, 1, 0, 1, 0, 1, 1, 1, 1, 1],
    [1, 0, 0, 1, 1, 0, 0, 1, 1, 0, 1, 1, 1],
    [1, 1, 0, 1, 1, 0, 0, 1, 0, 1, 1, 1, 1],
    [1, 0, 1, 1, 1, 0, 1, 0, 0, 1, 1, 1, 1],
    [1, 0, 1, 0, 0, 1, 1, 1, 0, 1, 1, 1, 1],
    [1, 1, 1, 0, 0, 1, 1, 0, 1, 0, 1, 1, 1],
    [1, 0, 0, 1, 0, 1, 0, 1, 1, 1, 1, 1, 1],
    [1, 1, 0, 1, 0, 1, 0, 1, 0, 1, 1, 1, 1],
    [1, 0, 0, 0, 1, 1, 0, 1, 0, 0, 1, 0, 1],
    [1, 1, 0, 0, 1, 1, 1, 1, 0, 1, 1, 0, 1],
    [1, 1, 1, 0, 1, 1, 1, 0, 0, 1, 0, 1, 1],
    [1, 0, 0, 1, 1, 1, 0, 0, 1, 0, 0, 1, 1],
    [1, 1, 0, 1, 1, 1, 1, 1, 0, 0, 0, 0, 0],
    [1, 0, 0, 0, 0, 1, 1, 0, 0, 0, 0, 0, 0],
], dtype=np.int64)

COVERS = np.array([
    [1, 1, 1, 1],
    [1, -1, 1, -1],
    [1, -1, -1, 1],
    [1, 1, -1, -1],
], dtype=np.int64)

F1_DATA_SYMBOLS = (0, 1, 5, 6)
F1_DMRS_SYMBOLS = (2, 3, 4)
F2_DATA_SYMBOLS = (0, 2, 3, 4, 6)
F2_DMRS_SYMBOLS = (1, 5)
NOISE_MEAN_FACTOR = (0, 1024, 512, 341, 256, 205, 171)

PRBS = 6
ANTENNAS = 4
SYMBOLS = 7
SUBCARRIERS = 72
SLOT_RES = SYMBOLS * SUBCARRIERS
PAGE_WORDS = 128
PAGE_HALVES = 256
BUFFER_WORDS = 128
F1_PER_PRB = 36
F2_PER_PRB = 12
F2_PER_PAGE = 36
SLOTS = 20
LOOKAHEAD_SLOTS = 9
TIMEOUT_CYCLES = 17600

TYPE_F1 = 0
TYPE_F2 = 1
TYPE_ERASURE = 2
TYPE_STATUS = 3


# Rounding and saturation
def rnd(x, s):
    if s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def sat(x, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(x, np.ndarray):
        return np.clip(x, low, high)
    return max(low, min(high, x))


def cmul(a, b):
    return np.stack([a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]])


# Coefficient table
def coefficient_table():
    q = np.arange(24)
    cr = np.round(256 * np.cos(2 * np.pi * q / 24)).astype(np.int64)
    ci = -np.round(256 * np.sin(2 * np.pi * q / 24)).astype(np.int64)
    return np.stack([cr, ci])


COEFF = coefficient_table()
DFT_MATRIX = COEFF[:, 2 * ((np.arange(12)[:, None] * np.arange(12)[None, :]) % 12)]


# Ring image
@dataclass(frozen=True)
class Config:
    enable: int = 0
    delta_shift: int = 1
    cell_id: int = 0
    wlen: tuple = (1, 1, 1)
    wlen2: int = 1
    in_shift: int = 0
    f1_shift: int = 0
    f2_shift: int = 0
    soft_shift: int = 0
    thr_f1: int = 0
    thr_f2: int = 0
    noise_floor: int = 0
    group: tuple = (0,) * 20
    n_prb: int = PRBS

    @property
    def window(self):
        return self.wlen[self.delta_shift - 1]

    @property
    def slot_res(self):
        return SYMBOLS * 12 * self.n_prb


def decode_ring(image):
    b = [int(v) & 0xFF for v in image]
    return Config(
        enable=b[0] & 1,
        delta_shift=((b[0] >> 1) & 3) or 1,
        cell_id=b[1] | ((b[2] & 1) << 8),
        wlen=tuple(((b[3] >> (2 * i)) & 3) or 1 for i in range(3)),
        wlen2=((b[3] >> 6) & 3) or 1,
        in_shift=b[4] & 7,
        f1_shift=(b[4] >> 3) & 7,
        f2_shift=b[5] & 7,
        soft_shift=(b[5] >> 3) & 31,
        thr_f1=b[6] | (b[7] << 8),
        thr_f2=b[8] | (b[9] << 8),
        noise_floor=b[10] | (b[11] << 8),
        group=tuple((b[12 + ns] & 31) % 30 for ns in range(20)),
        n_prb=((b[2] >> 1) & 7) % 7 or PRBS,
    )


def encode_ring(cfg):
    image = [0] * 32
    image[0] = (cfg.enable & 1) | ((cfg.delta_shift & 3) << 1)
    image[1] = cfg.cell_id & 0xFF
    image[2] = ((cfg.cell_id >> 8) & 1) | ((cfg.n_prb & 7) << 1)
    image[3] = (cfg.wlen[0] & 3) | ((cfg.wlen[1] & 3) << 2) | ((cfg.wlen[2] & 3) << 4) | ((cfg.wlen2 & 3) << 6)
    image[4] = (cfg.in_shift & 7) | ((cfg.f1_shift & 7) << 3)
    image[5] = (cfg.f2_shift & 7) | ((cfg.soft_shift & 31) << 3)
    image[6] = cfg.thr_f1 & 0xFF
    image[7] = (cfg.thr_f1 >> 8) & 0xFF
    image[8] = cfg.thr_f2 & 0xFF
    image[9] = (cfg.thr_f2 >> 8) & 0xFF
    image[10] = cfg.noise_floor & 0xFF
    image[11] = (cfg.noise_floor >> 8) & 0xFF
    for ns in range(20):
        image[12 + ns] = cfg.group[ns] & 31
    return image


ZERO_CONFIG = decode_ring([0] * 32)


# Gold sequence and cell-specific cyclic shift
_GOLD_CACHE = {}


def gold_sequence(c_init, length):
    total = length + 1600
    x1 = np.zeros(total + 31, dtype=np.uint8)
    x2 = np.zeros(total + 31, dtype=np.uint8)
    x1[0] = 1
    for i in range(31):
        x2[i] = (c_init >> i) & 1
    for n in range(total):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    return (x1[1600:total] ^ x2[1600:total]).astype(np.int64)


def ncs_cell(cell_id, ns, l):
    if cell_id not in _GOLD_CACHE:
        _GOLD_CACHE[cell_id] = gold_sequence(cell_id, 56 * 20)
    c = _GOLD_CACHE[cell_id]
    start = 56 * ns + 8 * l
    return int(sum(int(c[start + i]) << i for i in range(8)))


def slot_ncs(cell_id, ns):
    return [ncs_cell(cell_id, ns, l) % 12 for l in range(SYMBOLS)]


# Derotation
def derotate(x, u, ncs, in_shift):
    n = np.arange(12)
    q = (3 * PHI[u][None, :] + 2 * np.array(ncs)[:, None] * n[None, :]) % 24
    y = cmul(x, COEFF[:, q])
    return sat(rnd(y, 8 + in_shift), 10)


# DFT
def dft12(d):
    wr = DFT_MATRIX[0].T
    wi = DFT_MATRIX[1].T
    accr = d[0] @ wr - d[1] @ wi
    acci = d[0] @ wi + d[1] @ wr
    return sat(rnd(np.stack([accr, acci]), 9), 12)


# Despreading
def despread_data(t):
    data = t[:, list(F1_DATA_SYMBOLS), :]
    return np.einsum('cm,xmk->xck', COVERS, data)


def rotate(v, r):
    if r == 0:
        return v
    if r == 1:
        return np.stack([rnd(-128 * v[0] + 222 * v[1], 8), rnd(-128 * v[1] - 222 * v[0], 8)])
    return np.stack([rnd(-128 * v[0] - 222 * v[1], 8), rnd(-128 * v[1] + 222 * v[0], 8)])


def despread_dmrs(t):
    codes = []
    for c in range(3):
        total = np.zeros((2, 12), dtype=np.int64)
        for m, l in enumerate(F1_DMRS_SYMBOLS):
            total = total + rotate(t[:, l, :], (c * m) % 3)
        codes.append(total)
    return np.stack(codes, axis=1)


# Windows and scaling
def window_sum(values, width):
    return sum(np.roll(values, i, axis=-1) for i in range(width))


def rotate_member(v, i):
    if i == 0:
        return v
    cr, ci = (int(c) for c in COEFF[:, (11 * i) % 24])
    return np.stack([rnd(v[0] * cr - v[1] * ci, 8), rnd(v[0] * ci + v[1] * cr, 8)])


# Turn member i back by the phase step of a fractional delay before the sum
def window_rotated(values, width):
    return sum(rotate_member(np.roll(values, i, axis=-1), i) for i in range(width))


def window_scale(values, width, shift):
    return sat(rnd(window_rotated(values, width), shift), 12)


# Noise
def noise_f1(dd, f1_shift):
    q = sat(rnd(dd[:, 3, :], f1_shift), 12)
    return int(np.sum(q[0] * q[0] + q[1] * q[1]))


def noise_mean(prb_noise):
    n = len(prb_noise)
    return (sum(prb_noise) * NOISE_MEAN_FACTOR[n]) >> 10


# Lane work for one antenna PRB-slot
@dataclass
class F1Values:
    data: np.ndarray
    channel: np.ndarray
    noise: int


def transform(block, u, ncs, cfg):
    return dft12(derotate(block, u, ncs, cfg.in_shift))


# Window each symbol's taps before despreading, and take the noise from the plain taps
def lane_f1(block, u, ncs, cfg):
    t = transform(block, u, ncs, cfg)
    tw = window_rotated(t, cfg.window)
    dd = despread_data(tw)
    rr = despread_dmrs(tw)
    return F1Values(
        data=sat(rnd(dd[:, :3, :], cfg.f1_shift), 12),
        channel=sat(rnd(rr, cfg.f1_shift), 12),
        noise=noise_f1(despread_data(t), cfg.f1_shift),
    )


def lane_f2(block, u, ncs, cfg):
    t = transform(block, u, ncs, cfg)
    return window_scale(t, cfg.wlen2, cfg.f2_shift)


# Combining and decision, format 1
def combine(h, y):
    zr = sum(int(hh[0]) * int(yy[0]) + int(hh[1]) * int(yy[1]) for hh, yy in zip(h, y))
    zi = sum(int(hh[0]) * int(yy[1]) - int(hh[1]) * int(yy[0]) for hh, yy in zip(h, y))
    energy = sum(int(hh[0]) ** 2 + int(hh[1]) ** 2 for hh in h)
    return zr, zi, energy


def decide_f1(zr, zi, energy, prb_noise, kind, s_odd, thr_f1):
    if s_odd:
        zr, zi = zi, -zr
    detected = int(256 * energy > thr_f1 * prb_noise)
    b0 = b1 = 0
    if detected and kind == 1:
        b0 = int(zr < 0)
    if detected and kind == 2:
        b0 = int(zr - zi < 0)
        b1 = int(zr + zi < 0)
    return detected, b0, b1


# Format 2 soft bits and detection
def soft_bits(v_even, v_odd, soft_shift):
    sb = [0] * 20
    energy = 0
    for s, v in enumerate((v_even, v_odd)):
        g = [vv[:, 1] + vv[:, 5] for vv in v]
        energy += sum(int(gg[0]) ** 2 + int(gg[1]) ** 2 for gg in g)
        for i, l in enumerate(F2_DATA_SYMBOLS):
            zr, zi, _ = combine(g, [vv[:, l] for vv in v])
            sb[10 * s + 2 * i] = sat(rnd(zr, soft_shift), 8)
            sb[10 * s + 2 * i + 1] = sat(rnd(zi, soft_shift), 8)
    return sb, energy


# RM (20,A) coding and decoding
def rm_codewords(a_bits):
    u = np.arange(1 << a_bits, dtype=np.int64)
    info = (u[:, None] >> np.arange(a_bits)[None, :]) & 1
    return (info @ RM_BASIS[:, :a_bits].T) & 1


def rm_encode(info_bits):
    a = np.array(info_bits, dtype=np.int64)
    return list((RM_BASIS[:, :len(a)] @ a) & 1)


def rm_decode(sb, a_bits, scramble=(0,) * 20):
    metrics = (1 - 2 * (rm_codewords(a_bits) ^ np.array(scramble, dtype=np.int64))) @ np.array(sb, dtype=np.int64)
    best = int(np.argmax(metrics))
    return best, int(metrics[best])


# Descriptor word
@dataclass(frozen=True)
class Descriptor:
    index: int
    last: int
    fmt2: int
    kind: int
    s_odd: int
    prb: int
    ncs: int
    noc: int
    a_bits: int
    tag: int
    scr: int = 0


def descriptor_word(last=0, fmt2=0, kind=0, s_odd=0, prb=0, ncs=0, noc=0, a_bits=0, tag=0, scr=0):
    word = ((last & 1) << 31) | ((fmt2 & 1) << 30) | ((kind & 3) << 28) | ((s_odd & 1) << 27) \
        | ((prb & 7) << 24) | ((ncs & 15) << 20) | ((noc & 3) << 18) | ((a_bits & 15) << 14) | (tag & 0xFF)
    if fmt2:
        word |= ((scr & 0x3F) << 8) | (((scr >> 6) & 3) << 18) | (((scr >> 8) & 3) << 28)
    return word


def scr_field(word):
    return ((word >> 8) & 0x3F) | (((word >> 18) & 3) << 6) | (((word >> 28) & 3) << 8)


def parse_descriptor(index, word):
    return Descriptor(
        index=index,
        last=(word >> 31) & 1,
        fmt2=(word >> 30) & 1,
        kind=(word >> 28) & 3,
        s_odd=(word >> 27) & 1,
        prb=(word >> 24) & 7,
        ncs=(word >> 20) & 15,
        noc=(word >> 18) & 3,
        a_bits=(word >> 14) & 15,
        tag=word & 0xFF,
        scr=scr_field(word) if (word >> 30) & 1 else 0,
    )


def split_pages(words):
    pages = []
    page = []
    for word in words:
        page.append(word)
        if (word >> 31) & 1 or len(page) == PAGE_WORDS:
            pages.append(page)
            page = []
    return pages, page


# Descriptor walk
@dataclass
class Resource:
    desc: Descriptor
    position: int


@dataclass
class Walk:
    prb_fmt2: list = field(default_factory=lambda: [0] * PRBS)
    f1: list = field(default_factory=list)
    f2: list = field(default_factory=list)
    skipped: list = field(default_factory=list)


def out_of_range(d, n_prb):
    if d.prb >= n_prb or d.ncs > 11:
        return True
    if d.fmt2:
        return d.a_bits == 0 or d.a_bits > 13
    return d.noc == 3


def walk_descriptors(words, n_prb=PRBS):
    walk = Walk()
    counts = [0] * PRBS
    seen = [False] * PRBS
    previous_prb = 0
    for index, word in enumerate(words):
        d = parse_descriptor(index, word)
        if out_of_range(d, n_prb) or d.prb < previous_prb:
            walk.skipped.append(d)
            continue
        previous_prb = d.prb
        if not seen[d.prb]:
            seen[d.prb] = True
            walk.prb_fmt2[d.prb] = d.fmt2
        j = len(walk.f1)
        k = len(walk.f2)
        if d.fmt2 != walk.prb_fmt2[d.prb]:
            fits = False
        elif d.fmt2:
            fits = counts[d.prb] < F2_PER_PRB and PAGE_HALVES - 7 * (k + 1) >= 2 * j
        else:
            fits = counts[d.prb] < F1_PER_PRB and 2 * (j + 1) <= PAGE_HALVES - 7 * k
        if not fits:
            walk.skipped.append(d)
            continue
        counts[d.prb] += 1
        if d.fmt2:
            walk.f2.append(Resource(d, k))
        else:
            walk.f1.append(Resource(d, j))
    return walk


def f2_half(k, l):
    return PAGE_HALVES - 7 * (k + 1) + l


# Result words
def header(word_type, slot, prb, index, tag):
    return (word_type << 62) | ((slot & 31) << 57) | ((prb & 7) << 54) | ((index & 127) << 47) | ((tag & 0xFF) << 39)


def f1_word(slot, d, detected, b0, b1, energy):
    return header(TYPE_F1, slot, d.prb, d.index, d.tag) | (detected << 38) | (d.kind << 36) \
        | (b0 << 35) | (b1 << 34) | (energy & ((1 << 26) - 1))


def f2_word(slot, d, detected, bits, metric):
    return header(TYPE_F2, slot, d.prb, d.index, d.tag) | (detected << 38) | (d.a_bits << 34) \
        | ((bits & 0x1FFF) << 21) | ((metric & 0x1FFF) << 8)


def erasure_word(slot, d):
    return header(TYPE_ERASURE, slot, d.prb, d.index, d.tag) | (d.a_bits << 34)


def status_word(count):
    return (TYPE_STATUS << 62) | min(count, 0xFFFF)


# Correlation store
class Store:
    def __init__(self):
        self.values = np.zeros((ANTENNAS, 2, PAGE_HALVES, 2), dtype=np.int64)
        self.valid = np.zeros((ANTENNAS, 2, PAGE_HALVES), dtype=bool)
        self.slot = [None, None]
        self.even_ready = False
        self.even_scr = [None] * F2_PER_PAGE

    def write(self, ant, page, half, value):
        self.values[ant, page, half] = value
        self.valid[ant, page, half] = True

    def read(self, ant, page, half):
        if not self.valid[ant, page, half]:
            raise ModelError(f'store antenna {ant} page {page} half {half} read before written')
        return self.values[ant, page, half]

    def invalidate_entry(self, ant, entry):
        page, offset = divmod(entry, PAGE_HALVES // 2)
        self.valid[ant, page, 2 * offset:2 * offset + 2] = False


class ModelError(Exception):
    pass


# Slot processing
@dataclass
class SlotOutcome:
    words: list
    prb_noise: list
    walk: Walk
    decisions: dict


def process_slot(ns, grid, cfg, words, store):
    page = ns & 1
    walk = walk_descriptors(words, cfg.n_prb)
    u = cfg.group[ns]
    ncs = slot_ncs(cfg.cell_id, ns)
    out = SlotOutcome(words=[], prb_noise=[], walk=walk, decisions={})
    if page == 0:
        for res in walk.f2:
            store.even_scr[res.position] = res.desc.scr
    for prb in range(cfg.n_prb):
        block = grid[:, :, :, 12 * prb:12 * prb + 12]
        if walk.prb_fmt2[prb]:
            store_f2_prb(prb, block, u, ncs, cfg, walk, store, page)
        else:
            out.prb_noise.append(store_f1_prb(prb, block, u, ncs, cfg, walk, store, page))
            detect_f1_prb(ns, prb, out, cfg, walk, store, page)
    store.slot[page] = ns
    if page == 0:
        store.even_ready = True
    return out


def store_f1_prb(prb, block, u, ncs, cfg, walk, store, page):
    noise = 0
    for ant in range(ANTENNAS):
        values = lane_f1(block[:, ant], u, ncs, cfg)
        noise += values.noise
        for res in walk.f1:
            d = res.desc
            if d.prb != prb:
                continue
            store.write(ant, page, 2 * res.position, values.data[:, d.noc, d.ncs])
            store.write(ant, page, 2 * res.position + 1, values.channel[:, d.noc, d.ncs])
    return noise


def store_f2_prb(prb, block, u, ncs, cfg, walk, store, page):
    for ant in range(ANTENNAS):
        values = lane_f2(block[:, ant], u, ncs, cfg)
        for res in walk.f2:
            d = res.desc
            if d.prb != prb:
                continue
            for l in range(SYMBOLS):
                store.write(ant, page, f2_half(res.position, l), values[:, l, d.ncs])


def detect_f1_prb(ns, prb, out, cfg, walk, store, page):
    noise = out.prb_noise[-1]
    for res in walk.f1:
        d = res.desc
        if d.prb != prb:
            continue
        y = [store.read(ant, page, 2 * res.position) for ant in range(ANTENNAS)]
        h = [store.read(ant, page, 2 * res.position + 1) for ant in range(ANTENNAS)]
        zr, zi, energy = combine(h, y)
        detected, b0, b1 = decide_f1(zr, zi, energy, noise, d.kind, d.s_odd, cfg.thr_f1)
        out.words.append(f1_word(ns, d, detected, b0, b1, energy))
        out.decisions[d.index] = (detected, b0, b1)


# Decoding after the odd slot
def decode_subframe(ns, walk, prb_noise, cfg, store):
    words = []
    decisions = {}
    paired = store.even_ready and store.slot[0] is not None and store.slot[1] == ns and store.slot[0] == ns - 1
    if prb_noise:
        n2 = noise_mean(prb_noise)
    else:
        n2 = cfg.noise_floor * 256
    for res in walk.f2:
        d = res.desc
        if not paired:
            words.append(erasure_word(ns, d))
            decisions[d.index] = None
            continue
        v = []
        for page in range(2):
            v.append([np.stack([store.read(ant, page, f2_half(res.position, l)) for l in range(SYMBOLS)], axis=1)
                      for ant in range(ANTENNAS)])
        sb, energy = soft_bits(v[0], v[1], cfg.soft_shift)
        detected = int(256 * energy > cfg.thr_f2 * n2)
        even = store.even_scr[res.position]
        if even is None:
            raise ModelError(f'scrambling of even format 2 resource {res.position} read before written')
        scramble = [(even >> j) & 1 for j in range(10)] + [(d.scr >> j) & 1 for j in range(10)]
        bits, metric = rm_decode(sb, d.a_bits, scramble)
        words.append(f2_word(ns, d, detected, bits, metric))
        decisions[d.index] = (detected, bits)
    return words, decisions


# Input writer
class Writer:
    def __init__(self):
        self.resync()

    def resync(self):
        self.state = 'any'
        self.last_slot = None
        self.quiet = (0, 0)

    def successor(self):
        return (self.last_slot + 1) % SLOTS

    def at_boundary(self):
        return self.state == 'any' or (self.state == 'next' and self.last_slot % 2 == 1)


# Descriptor page
@dataclass
class Page:
    number: int
    words: list

    @property
    def parity(self):
        return self.number & 1


def stale(number, ns):
    if number >= SLOTS:
        return True
    return number != ns and not 1 <= (number - ns) % SLOTS <= LOOKAHEAD_SLOTS


def split_header_pages(words):
    pages = []
    position = 0
    while position < len(words):
        header = words[position] & 31
        complete, _ = split_pages(words[position + 1:])
        if not complete:
            raise ModelError('descriptor page without its end word')
        pages.append(Page(header, complete[0]))
        position += 1 + len(complete[0])
    return pages


# Whole detector
UNCERTAIN = 'uncertain'
TIMEOUT_MARGIN = 100


class Detector:
    def __init__(self):
        self.image = None
        self.config = ZERO_CONFIG
        self.pending = None
        self.writer = Writer()
        self.store = Store()
        self.pages = [None, None]
        self.held = None
        self.ready = True
        self.buffered = 0
        self.dropped = 0
        self.dropped_total = 0

    # Register ring
    def ring(self, image):
        self.image = list(image)

    def apply(self, wait=True):
        if self.image is None:
            raise ModelError('apply with an undefined ring image')
        self.pending = True
        self.try_copy()
        if wait and self.pending:
            # Let the input time-out end the wait, because the front end is idle during a blocking apply.
            low, high = self.writer.quiet
            self.writer.quiet = (max(low, TIMEOUT_CYCLES + TIMEOUT_MARGIN), max(high, TIMEOUT_CYCLES + TIMEOUT_MARGIN))
            self.settle()
        if wait and self.pending:
            raise ModelError('blocking apply cannot complete')

    def try_copy(self):
        if self.pending and self.writer.at_boundary():
            self.config = UNCERTAIN if self.pending == UNCERTAIN else decode_ring(self.image)
            self.pending = None
            self.store.slot[0] = None
            self.store.even_ready = False

    def reset_ring(self):
        if self.pending:
            self.pending = UNCERTAIN

    # Input time-out
    def elapse(self, cycles, bound=None):
        low, high = self.writer.quiet
        self.writer.quiet = (low + cycles, high + (cycles if bound is None else bound))

    def idle(self, cycles):
        self.elapse(cycles)
        self.settle()

    def settle(self, next_slot=None):
        writer = self.writer
        if writer.state == 'any':
            return
        low, high = writer.quiet
        if low >= TIMEOUT_CYCLES + TIMEOUT_MARGIN:
            if writer.state == 'receive':
                self.lose_slot()
            writer.resync()
            self.try_copy()
            return
        if high < TIMEOUT_CYCLES - TIMEOUT_MARGIN:
            return
        sensitive = writer.state == 'receive' or (self.pending and writer.last_slot % 2 == 0) \
            or (next_slot is not None and next_slot != writer.successor())
        if sensitive:
            raise ModelError(f'input time-out after {low} to {high} quiet cycles is too close to call')

    # Descriptor table
    def desc(self, words, wait=True):
        if self.held is not None:
            raise ModelError('descriptor page written while another page waits for its header')
        pages = split_header_pages(words)
        for number, page in enumerate(pages):
            if self.pages[page.parity] is None:
                self.pages[page.parity] = page
            elif not wait and number == len(pages) - 1:
                self.held = page
            else:
                raise ModelError(f'descriptor page {page.parity} is still loaded')

    def free_page(self, parity):
        self.pages[parity] = None
        if self.held is not None and self.held.parity == parity:
            self.pages[parity] = self.held
            self.held = None
            return True
        return False

    def discard_stale(self, ns):
        page = self.pages[ns & 1]
        if page is not None and stale(page.number, ns):
            return self.free_page(ns & 1)
        return False

    # Result buffer
    def set_ready(self, level):
        self.ready = bool(level)
        if self.ready:
            self.buffered = 0
            self.flush_status()

    def room_for(self, count):
        room = BUFFER_WORDS - self.buffered
        if self.ready:
            return count <= room
        if abs(count - room) <= 2:
            raise ModelError(f'{count} words against {room} free words is too close to call')
        return count <= room

    def deliver(self, words):
        if not words:
            return []
        if not self.room_for(len(words)):
            self.count_drop()
            return []
        if not self.ready:
            self.buffered += len(words)
        self.flush_status()
        return words

    # A slot that ends at the input without reaching the lanes breaks the pairing of the odd slot after it
    def lose_slot(self):
        self.store.even_ready = False
        self.count_drop()

    def count_drop(self):
        self.dropped += 1
        self.dropped_total += 1
        self.flush_status()

    def flush_status(self):
        if self.dropped and self.buffered < BUFFER_WORDS:
            if not self.ready:
                self.buffered += 1
            self.dropped = 0

    # Slots
    def slot(self, ns, grid, count=None, lost=False, gap=0, refused=False):
        writer = self.writer
        self.settle(ns)
        ended = writer.state == 'receive'
        if ns >= SLOTS:
            state = 'fault'
        elif writer.state == 'next' and ns != writer.successor():
            state = 'ignored'
        else:
            state = 'accepted'
        if ended:
            self.lose_slot()
        if state != 'accepted':
            writer.resync()
            writer.quiet = (gap, gap)
            self.try_copy()
            return state, None, []
        if refused:
            self.lose_slot()
            writer.resync()
            writer.quiet = (gap, gap)
            self.try_copy()
            return 'refused', None, []
        if self.config == UNCERTAIN:
            raise ModelError('slot started while the configuration is uncertain')
        cfg = self.config
        full = cfg.slot_res
        count = full if count is None else count
        if count > full or (lost and count != full - 1):
            raise ModelError(f'slot {ns} of {count} REs does not fit {full} REs')
        writer.state = 'receive'
        writer.last_slot = None
        writer.quiet = (gap, gap)
        if self.discard_stale(ns):
            page = self.pages[ns & 1]
            if page.number == ns and len(page.words) + 40 > count * (1 + gap):
                raise ModelError(f'page for slot {ns} may not be loaded before the slot completes')
        if lost:
            self.lose_slot()
            writer.resync()
            writer.quiet = (gap, gap)
            self.try_copy()
            return 'lost', None, []
        if count < full:
            return 'partial', None, []
        writer.state = 'next'
        writer.last_slot = ns
        return self.complete(ns, grid, cfg)

    def complete(self, ns, grid, cfg):
        parity = ns & 1
        page = self.pages[parity]
        if page is None or page.number != ns or not cfg.enable:
            if page is not None and (page.number == ns or stale(page.number, ns)):
                self.free_page(parity)
            self.store.even_ready = False
            self.try_copy()
            return 'released', None, []
        outcome = process_slot(ns, grid, cfg, page.words, self.store)
        delivered = self.deliver(outcome.words)
        f2 = {}
        if parity == 1:
            f2_words, f2 = decode_subframe(ns, outcome.walk, outcome.prb_noise, cfg, self.store)
            delivered = delivered + self.deliver(f2_words)
            self.store.even_ready = False
        self.free_page(parity)
        outcome.decisions.update({('f2', key): value for key, value in f2.items()})
        self.try_copy()
        return 'complete', outcome, delivered

    # Resets and BIST
    def check_no_held_page(self, event):
        if self.held is not None:
            raise ModelError(f'{event} while a descriptor page waits for its header')

    def reset_core(self):
        self.check_no_held_page('core reset')
        self.config = ZERO_CONFIG
        self.writer.resync()
        self.pages = [None, None]
        self.buffered = 0
        self.dropped = 0
        self.store.slot = [None, None]
        self.store.even_ready = False
        self.try_copy()

    def bist_enter(self):
        self.writer.resync()
        self.try_copy()

    def bist_write(self, sel, addr):
        if 8 <= sel <= 11:
            self.store.invalidate_entry(sel - 8, addr & 0xFF)

    def bist_exit(self):
        self.check_no_held_page('BIST exit')
        self.writer.resync()
        self.pages = [None, None]
        self.buffered = 0
        self.store.slot = [None, None]
        self.store.even_ready = False
        self.try_copy()
