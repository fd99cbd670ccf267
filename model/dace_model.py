# =====================================================================
# dace_model.py   bit-exact reference model of the estimator
# =====================================================================
"""Bit-exact reference model of Antigorite-DACE.

Complex values are (I, Q) tuples of Python ints. Every function that
defines a result bit-exactly uses integer arithmetic only.
"""

import os
import re

# =====================================================================
# Constants
# =====================================================================

PASS_SAMPLES   = 22932
WINDOW_SAMPLES = 168
HALF_START     = 22848
WINDOWS        = 137
LS_POSITIONS   = 819
SUBCARRIERS    = 3276
GOLD_NC        = 1600

# The tap count is the RTL package's, so that model and design never differ
PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'rtl', 'dace_pkg.sv')
with open(PACKAGE) as package:
    FIR_TAPS = int(re.search(r'localparam int FIR_TAPS\s*=\s*(\d+);', package.read()).group(1))

# Solve scaling shifts
SOLVE_C_SHIFT  = 8
SOLVE_V_SHIFT  = 4

# Broadcast order of the strictly lower factor entries
LOWER = ((1, 0), (2, 0), (3, 0), (2, 1), (3, 1), (3, 2))

MASK32 = 0xFFFFFFFF


def default_cfg():
    """Register fields at their reset values."""
    return {'n_id': 0, 'slot': 0, 'nscid': 0, 'pos3': 0,
            'coef': [(2896 + FIR_TAPS // 2) // FIR_TAPS] * FIR_TAPS,
            'weight': 4, 'amp': 23, 'pivot_min': 64}


# =====================================================================
# Number operators
# =====================================================================

def rnd(x, s):
    """floor((x + 2^(s-1)) / 2^s), or x for s = 0."""
    return (x + (1 << (s - 1))) >> s if s > 0 else x


def asr(x, s):
    return x >> s


def sat(x, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, x))


def bitlen(x):
    return x.bit_length()


def conj(z):
    return (z[0], -z[1])


def crnd(z, s):
    return (rnd(z[0], s), rnd(z[1], s))


def csat(z, bits):
    return (sat(z[0], bits), sat(z[1], bits))


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_complex(z, bits):
    """I in the low half of a 2*bits field, Q in the high half."""
    mask = (1 << bits) - 1
    return (z[0] & mask) | ((z[1] & mask) << bits)


def unpack_complex(word, bits):
    return (to_signed(word, bits), to_signed(word >> bits, bits))


# =====================================================================
# DMRS reference
# =====================================================================

def gold_sequence(c_init, length):
    """Bits c(0..length-1) of the TS 38.211 5.2.1 Gold sequence."""
    # Bit i of each register holds x(n + i)
    x1, x2 = 1, c_init & 0x7FFFFFFF
    bits = []
    for n in range(GOLD_NC + length):
        if n >= GOLD_NC:
            bits.append((x1 ^ x2) & 1)
        f1 = (x1 ^ (x1 >> 3)) & 1
        f2 = (x2 ^ (x2 >> 1) ^ (x2 >> 2) ^ (x2 >> 3)) & 1
        x1 = (x1 >> 1) | (f1 << 30)
        x2 = (x2 >> 1) | (f2 << 30)
    return bits


def c_init_for(n_id, slot, l0, nscid):
    """Gold initialization of one grid pass."""
    return ((1 << 17) * (14 * slot + l0 + 1) * (2 * n_id + 1)
            + 2 * n_id + nscid) % (1 << 31)


# =====================================================================
# DMRS estimate
# =====================================================================

def descramble(y, a, b):
    """Multiply y by sqrt(2) conj(r), r from the bit pair (a, b)."""
    sa, sb = 1 - 2 * a, 1 - 2 * b
    return (sa * y[0] + sb * y[1], sa * y[1] - sb * y[0])


def despread(z0, z1):
    """LS estimates of the even and odd port of one CDM group."""
    even = csat(crnd(cadd(z0, z1), 2), 16)
    odd = csat(crnd(csub(z0, z1), 2), 16)
    return even, odd


def fir(ls, coef):
    """Smooth one port's LS positions, repeating the edge values."""
    taps = len(coef)
    half = taps // 2
    last = len(ls) - 1
    out = []
    for q in range(len(ls)):
        acc_i = acc_q = 0
        for t, h in enumerate(coef):
            z = ls[min(max(q + t - half, 0), last)]
            acc_i += h * z[0]
            acc_q += h * z[1]
        out.append(csat((rnd(acc_i, 11), rnd(acc_q, 11)), 16))
    return out


def interpolate(f_port, k, taps=FIR_TAPS):
    """Estimate of one port on subcarrier k of the pass."""
    # An even tap count centres F[q] half a position early
    q, phase = divmod(k + (2 if taps % 2 == 0 else 0), 4)
    last = len(f_port) - 1
    near = f_port[min(q, last)]
    if phase < 2:
        far = f_port[min(max(q - 1, 0), last)]
    else:
        far = f_port[min(q + 1, last)]
    w_far = (3, 1, 1, 3)[phase]
    w_near = 8 - w_far
    return crnd((w_near * near[0] + w_far * far[0],
                 w_near * near[1] + w_far * far[1]), 3)


def sample_position(n):
    """Window, symbol and RE pair of sample n."""
    if n >= HALF_START:
        u = n - HALF_START
        return WINDOWS - 1, u // 6, u % 6
    w, u = divmod(n, WINDOW_SAMPLES)
    return w, u // 12, u % 12


def window_range(w):
    if w == WINDOWS - 1:
        return HALF_START, PASS_SAMPLES
    return w * WINDOW_SAMPLES, (w + 1) * WINDOW_SAMPLES


def ls_estimates(grid, cfg):
    """LS positions of the four ports over a whole grid pass."""
    l0 = 3 if cfg['pos3'] else 2
    c_init = c_init_for(cfg['n_id'], cfg['slot'], l0, cfg['nscid'])
    gold = gold_sequence(c_init, 2 * 12 * WINDOWS)
    desc = [[None] * (2 * LS_POSITIONS) for _ in range(2)]
    for n, pair in enumerate(grid):
        w, symbol, j = sample_position(n)
        if symbol != l0:
            continue
        m = 12 * w + j
        for lane in range(2):
            desc[lane][12 * w + j] = descramble(pair[lane], gold[2 * m], gold[2 * m + 1])
    ls = [[None] * LS_POSITIONS for _ in range(4)]
    for lane in range(2):
        for q in range(LS_POSITIONS):
            even, odd = despread(desc[lane][2 * q], desc[lane][2 * q + 1])
            ls[2 * lane][q] = even
            ls[2 * lane + 1][q] = odd
    return ls


# =====================================================================
# Refinement arithmetic
# =====================================================================

def correlate(grid_window, soft_window):
    """C_l of one window, l = 0..3."""
    acc = [[0, 0] for _ in range(4)]
    for pair, soft in zip(grid_window, soft_window):
        for lane in range(2):
            yi, yq = pair[lane]
            for layer in range(4):
                xi, xq = soft[lane][layer]
                acc[layer][0] += rnd(yi * xi + yq * xq, 3)
                acc[layer][1] += rnd(yq * xi - yi * xq, 3)
    return [tuple(c) for c in acc]


def gram(soft_window):
    """4x4 Gram matrix G_ab = sum conj(x_a) x_b of one window."""
    acc = [[[0, 0] for _ in range(4)] for _ in range(4)]
    for soft in soft_window:
        for lane in range(2):
            x = soft[lane]
            for a in range(4):
                for b in range(a, 4):
                    acc[a][b][0] += x[a][0] * x[b][0] + x[a][1] * x[b][1]
                    acc[a][b][1] += x[a][0] * x[b][1] - x[a][1] * x[b][0]
    g = [[None] * 4 for _ in range(4)]
    for a in range(4):
        for b in range(a, 4):
            g[a][b] = tuple(acc[a][b])
            g[b][a] = conj(g[a][b])
    return g


def factor(g, pivot_min):
    """Normalized LDL factors of one Gram matrix, as broadcast."""
    s = max(0, bitlen(max(g[a][a][0] for a in range(4))) - 15)
    a_mat = [[None] * 4 for _ in range(4)]
    for a in range(4):
        for b in range(a, 4):
            a_mat[a][b] = (asr(g[a][b][0], s), asr(g[a][b][1], s))
            a_mat[b][a] = conj(a_mat[a][b])

    w_mat, l_mat = {}, {}
    d, r, e, ok = [0] * 4, [0] * 4, [0] * 4, [0] * 4
    for j in range(4):
        acc = sum(w_mat[j, k][0] * l_mat[j, k][0] + w_mat[j, k][1] * l_mat[j, k][1]
                  for k in range(j))
        d[j] = a_mat[j][j][0] - rnd(acc, 14)
        # A zero pivot is flagged even at a zero minimum, to keep r defined
        ok[j] = int(d[j] >= pivot_min and d[j] > 0)
        if ok[j]:
            e[j] = bitlen(d[j])
            r[j] = min((1 << 31) // (d[j] << (16 - e[j])), 65535)

        for i in range(j + 1, 4):
            acc_i = acc_q = 0
            for k in range(j):
                wi, wq = w_mat[i, k]
                li, lq = l_mat[j, k]
                acc_i += wi * li + wq * lq
                acc_q += wq * li - wi * lq
            w_mat[i, j] = csat(csub(a_mat[i][j], (rnd(acc_i, 14), rnd(acc_q, 14))), 17)
            if ok[j]:
                l_mat[i, j] = csat(crnd((w_mat[i, j][0] * r[j], w_mat[i, j][1] * r[j]),
                                        e[j] + 1), 18)
            else:
                l_mat[i, j] = (0, 0)

    return {'L': [l_mat[ij] for ij in LOWER], 'r': r, 'e': e, 's': s, 'ok': ok, 'd': d}


def pack_broadcast(f):
    """320-bit broadcast vector V and its four 80-bit beats."""
    v = 0
    for index, value in enumerate(f['L']):
        v |= pack_complex(value, 18) << (36 * index)
    for i in range(4):
        v |= (f['r'][i] & 0xFFFF) << (216 + 16 * i)
        v |= (f['e'][i] & 0xF) << (280 + 4 * i)
        v |= (f['ok'][i] & 1) << (301 + i)
    v |= (f['s'] & 0x1F) << 296
    beats = [(v >> (80 * i)) & ((1 << 80) - 1) for i in range(4)]
    return v, beats


def unpack_broadcast(v):
    """Factor fields of a 320-bit broadcast vector."""
    return {'L': [unpack_complex(v >> (36 * index), 18) for index in range(6)],
            'r': [(v >> (216 + 16 * i)) & 0xFFFF for i in range(4)],
            'e': [(v >> (280 + 4 * i)) & 0xF for i in range(4)],
            's': (v >> 296) & 0x1F,
            'ok': [(v >> (301 + i)) & 1 for i in range(4)]}


def solve(c_corr, f, amp):
    """Data-aided estimates D[4] of one window and the ok flags."""
    lower = dict(zip(LOWER, f['L']))
    c = [crnd(value, SOLVE_C_SHIFT) for value in c_corr]

    # Forward substitution
    u = [c[0]]
    for i in range(1, 4):
        acc = (0, 0)
        for k in range(i):
            acc = cadd(acc, cmul(lower[i, k], u[k]))
        u.append(csat(csub(c[i], crnd(acc, 14)), 24))

    # Pivot scaling
    v = []
    for i in range(4):
        if f['ok'][i]:
            scaled = (u[i][0] * f['r'][i], u[i][1] * f['r'][i])
            v.append(csat(crnd(scaled, SOLVE_V_SHIFT + f['e'][i]), 24))
        else:
            v.append((0, 0))

    # Back substitution
    h = [None, None, None, v[3]]
    for i in (2, 1, 0):
        acc = (0, 0)
        for k in range(i + 1, 4):
            acc = cadd(acc, cmul(conj(lower[k, i]), h[k]))
        h[i] = csat(csub(v[i], crnd(acc, 14)), 24)

    d_est = [csat(crnd((value[0] * amp, value[1] * amp), f['s']), 16) for value in h]
    return d_est, list(f['ok'])


def combine(i_est, d_est, weight):
    """Weighted mix of the DMRS and data-aided estimates."""
    wgt = min(weight, 8)
    return csat(crnd(((8 - wgt) * i_est[0] + wgt * d_est[0],
                      (8 - wgt) * i_est[1] + wgt * d_est[1]), 3), 16)


# =====================================================================
# Partition and top
# =====================================================================

def partition_pass(grid, soft, factors_by_window, cfg):
    """Per window: estimate beats (data64, dmrs_only), F, C and D."""
    ls = ls_estimates(grid, cfg)
    f_all = [fir(ls[p], cfg['coef']) for p in range(4)]
    refine = soft is not None
    windows = []
    for w in range(WINDOWS):
        first, end = window_range(w)
        pairs = 6 if w == WINDOWS - 1 else 12
        result = {'F': [f_all[p][6 * w:6 * w + pairs // 2] for p in range(4)],
                  'C': None, 'D': None, 'beats': []}
        use = [False] * 4
        if refine:
            result['C'] = correlate(grid[first:end], soft[first:end])
            f = factors_by_window.get(w) if factors_by_window else None
            if f is not None:
                result['D'], ok = solve(result['C'], f, cfg['amp'])
                use = [bool(flag) for flag in ok]

        for b in range(4 * pairs):
            layer, j = divmod(b, pairs)
            word = 0
            for half in range(2):
                k = 24 * w + 2 * j + half
                est = interpolate(f_all[layer], k, len(cfg['coef']))
                if use[layer]:
                    est = combine(est, result['D'][layer], cfg['weight'])
                word |= pack_complex(est, 16) << (32 * half)
            result['beats'].append((word, int(not use[layer])))
        windows.append(result)
    return windows


def carrier_factors(soft, pivot_min):
    """Factors of every window of one carrier's refinement pass."""
    factors = {}
    for w in range(WINDOWS):
        first, end = window_range(w)
        factors[w] = factor(gram(soft[first:end]), pivot_min)
    return factors


# =====================================================================
# Stimulus
# =====================================================================

def xorshift32(x):
    x ^= (x << 13) & MASK32
    x ^= x >> 17
    x ^= (x << 5) & MASK32
    return x


def _seed_state(seed, index, multiplier):
    state = (seed ^ ((index + 1) * multiplier)) & MASK32
    return state or 1


def grid_stimulus(seed, partition, count=PASS_SAMPLES):
    """Grid samples of one partition, two draws a cycle."""
    state = _seed_state(seed, partition, 0x9E3779B9)
    samples = []
    for _ in range(count):
        pair = []
        for _lane in range(2):
            state = xorshift32(state)
            pair.append(unpack_complex(state, 16))
        samples.append(tuple(pair))
    return samples


def split_soft_word(word):
    """Both lanes of a 96-bit soft word, four layers each."""
    lanes = []
    for lane in range(2):
        bits = word >> (48 * lane)
        lanes.append(tuple(unpack_complex(bits >> (12 * layer), 6) for layer in range(4)))
    return tuple(lanes)


def soft_stimulus(seed, carrier, count=PASS_SAMPLES):
    """Soft samples of one carrier, three draws a cycle, first draw in bits 31:0."""
    state = _seed_state(seed, carrier, 0x85EBCA6B)
    samples = []
    for _ in range(count):
        word = 0
        for index in range(3):
            state = xorshift32(state)
            word |= state << (32 * index)
        samples.append(split_soft_word(word))
    return samples


def grid_word(pair):
    """64-bit grid word of one RE pair."""
    return pack_complex(pair[0], 16) | (pack_complex(pair[1], 16) << 32)
