# =====================================================================
# test_model.py   self-checks of the reference model
# =====================================================================

import cmath
import math
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dace_model as m

AMP = 23
SPACING = 30e3
results = {'passed': 0, 'failed': 0}


def report(name, ok, detail=''):
    results['passed' if ok else 'failed'] += 1
    print('%s  %s%s' % ('PASS' if ok else 'FAIL', name, ('  ' + detail) if detail else ''))


def expect_reject(name, verdict):
    """A check run on a deliberately wrong value must fail."""
    report(name + ' rejects a wrong value', not verdict[0], verdict[1])


# =====================================================================
# Synthetic cases
# =====================================================================

def two_path_channel(rng, amplitude, echo, delay_max):
    """Smooth channel of one layer, a function of the subcarrier."""
    phase = rng.uniform(0, 2 * math.pi)
    echo_phase = rng.uniform(0, 2 * math.pi)
    delay = rng.uniform(0.4, 1.0) * delay_max
    return lambda k: amplitude * cmath.exp(1j * phase) * (
        1 + echo * cmath.exp(-1j * (2 * math.pi * k * SPACING * delay + echo_phase)))


def flat_channel(value):
    return lambda k: value


def to_re(value):
    return (m.sat(int(round(value.real)), 16), m.sat(int(round(value.imag)), 16))


def build_case(channels, layers, seed, cfg):
    """Noiseless grid and soft passes for one antenna."""
    rng = random.Random(seed)
    l0 = 3 if cfg['pos3'] else 2
    gold = m.gold_sequence(m.c_init_for(cfg['n_id'], cfg['slot'], l0, cfg['nscid']),
                           2 * 12 * m.WINDOWS)
    zero = ((0, 0),) * 4
    grid, soft = [], []
    for n in range(m.PASS_SAMPLES):
        w, symbol, j = m.sample_position(n)
        pair, soft_pair = [], []
        for lane in range(2):
            k = 24 * w + 2 * j + lane
            if symbol == l0:
                index = 12 * w + j
                ref = complex(1 - 2 * gold[2 * index], 1 - 2 * gold[2 * index + 1]) / math.sqrt(2)
                cover = 1 if j % 2 == 0 else -1
                value = ref * (channels[2 * lane](k) + cover * channels[2 * lane + 1](k))
                soft_pair.append(zero)
            else:
                symbols = []
                value = 0
                for layer in range(4):
                    if layer < layers:
                        x = (AMP * rng.choice((-1, 1)), AMP * rng.choice((-1, 1)))
                    else:
                        x = (0, 0)
                    symbols.append(x)
                    value += channels[layer](k) * complex(*x) / AMP
                soft_pair.append(tuple(symbols))
            pair.append(to_re(value))
        grid.append(tuple(pair))
        soft.append(tuple(soft_pair))
    return grid, soft


def estimates(windows):
    """Per layer, the estimate of every subcarrier and its flag."""
    est = [[None] * m.SUBCARRIERS for _ in range(4)]
    flag = [[None] * m.SUBCARRIERS for _ in range(4)]
    for w, result in enumerate(windows):
        pairs = len(result['beats']) // 4
        for b, (word, dmrs_only) in enumerate(result['beats']):
            layer, j = divmod(b, pairs)
            for half in range(2):
                k = 24 * w + 2 * j + half
                est[layer][k] = complex(*m.unpack_complex(word >> (32 * half), 16))
                flag[layer][k] = dmrs_only
    return est, flag


def relative_errors(est, ref):
    return [abs(e - r) / abs(r) for e, r in zip(est, ref)]


# =====================================================================
# Checks, each returning (verdict, detail)
# =====================================================================

def reference_gold(c_init, length):
    x1 = [1] + [0] * 30
    x2 = [(c_init >> i) & 1 for i in range(31)]
    for n in range(1600 + length):
        x1.append((x1[n + 3] + x1[n]) % 2)
        x2.append((x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2)
    return [(x1[n + 1600] + x2[n + 1600]) % 2 for n in range(length)]


def check_gold(bits, c_init):
    ref = reference_gold(c_init, len(bits))
    wrong = sum(a != b for a, b in zip(bits, ref))
    return wrong == 0, 'c_init=0x%08x, %d bits, %d differ' % (c_init, len(bits), wrong)


def check_c_init(value, expected):
    return value == expected, 'got %d, expected %d' % (value, expected)


def check_close(errors, rms_limit, max_limit):
    rms = math.sqrt(sum(e * e for e in errors) / len(errors))
    worst = max(errors)
    return (rms < rms_limit and worst < max_limit,
            'rms %.2f %%, max %.2f %% (limits %.1f %%, %.1f %%)'
            % (100 * rms, 100 * worst, 100 * rms_limit, 100 * max_limit))


def check_two_layer(ok_by_window, kept, flags):
    bad_ok = sum(ok != [1, 1, 0, 0] for ok in ok_by_window)
    return (bad_ok == 0 and kept and flags,
            '%d windows with ok != 1100, DMRS estimate kept: %s, flags right: %s'
            % (bad_ok, kept, flags))


def check_fits(values, bits):
    top = max(max(abs(v[0]), abs(v[1])) for v in values)
    fits = all(-(1 << (bits - 1)) <= part < (1 << (bits - 1)) for v in values for part in v)
    return fits, 'largest part %d, limit 2^%d = %d' % (top, bits - 1, 1 << (bits - 1))


# =====================================================================
# Gold sequence and initialization
# =====================================================================

for c_init in (0, 1, 0x12345678 & 0x7FFFFFFF, m.c_init_for(1007, 19, 3, 1)):
    report('gold sequence', *check_gold(m.gold_sequence(c_init, 3276), c_init))

bits = m.gold_sequence(0x2468ACE, 3276)
bits[1234] ^= 1
expect_reject('gold sequence', check_gold(bits, 0x2468ACE))

report('c_init n_id 0 slot 0 l0 2', *check_c_init(m.c_init_for(0, 0, 2, 0), 393216))
report('c_init n_id 1 slot 1 l0 3 nscid 1', *check_c_init(m.c_init_for(1, 1, 3, 1), 7077891))
report('c_init wraps mod 2^31',
       *check_c_init(m.c_init_for(65535, 19, 3, 1),
                     (2 ** 17 * 270 * 131071 + 131071) % 2 ** 31))
expect_reject('c_init', check_c_init(m.c_init_for(1, 1, 3, 1), 7077890))

# =====================================================================
# Operators, broadcast and stimulus
# =====================================================================

report('rnd and asr', (m.rnd(-5, 1), m.rnd(5, 1), m.rnd(-6, 2), m.asr(-5, 1), m.rnd(7, 0))
       == (-2, 3, -1, -3, 7))
report('xorshift32 from state 1', m.xorshift32(1) == 270369, 'got %d' % m.xorshift32(1))

extreme = {'L': [(-131072, 131071), (131071, -131072), (1, -1), (0, 0), (-1, 1), (5, -7)],
           'r': [65535, 0, 32768, 1], 'e': [15, 0, 8, 1], 's': 31, 'ok': [1, 0, 1, 0]}
vector, beats = m.pack_broadcast(extreme)
back = m.unpack_broadcast(vector)
report('broadcast pack and unpack', back == extreme and vector < 2 ** 305
       and sum(beat << (80 * i) for i, beat in enumerate(beats)) == vector)

cfg = m.default_cfg()
grid_random = m.grid_stimulus(7, 0)
soft_random = m.soft_stimulus(7, 0)
factors_random = m.carrier_factors(soft_random, cfg['pivot_min'])
same = all({key: m.unpack_broadcast(m.pack_broadcast(f)[0])[key] == f[key]
            for key in ('L', 'r', 'e', 's', 'ok')} == dict.fromkeys(('L', 'r', 'e', 's', 'ok'), True)
           for f in factors_random.values())
report('broadcast round trip, random soft pass', same)

pass0 = m.partition_pass(grid_random, None, None, cfg)
counts = [len(result['beats']) for result in pass0]
report('beats per window 48 and 24, pass 0 flagged',
       counts == [48] * 136 + [24] and all(flag for r in pass0 for _, flag in r['beats']))
no_bcast = m.partition_pass(grid_random, soft_random, {}, cfg)
report('refinement without broadcast equals pass 0',
       [r['beats'] for r in no_bcast] == [r['beats'] for r in pass0])

# =====================================================================
# Pass 0 accuracy, four layers
# =====================================================================

rng = random.Random(11)
channels = [two_path_channel(rng, 4096, 0.25, 250e-9) for _ in range(4)]
delayed = [lambda k, l=l: 4096 * cmath.exp(1j * (0.7 * l - 2 * math.pi * k * SPACING * 100e-9))
           for l in range(4)]
inner = range(24, m.SUBCARRIERS - 24)
for label, case in (('two-path channel', channels), ('100 ns delay', delayed)):
    grid_case, soft_case = build_case(case, 4, 12, cfg)
    est0, _ = estimates(m.partition_pass(grid_case, None, None, cfg))
    errors = [e for layer in range(4)
              for e in relative_errors([est0[layer][k] for k in inner],
                                       [case[layer](k) for k in inner])]
    report('(a) pass 0 estimate, ' + label, *check_close(errors, 0.03, 0.05))
    if case is channels:
        grid4, soft4 = grid_case, soft_case
expect_reject('(a) pass 0 estimate', check_close([e + 0.1 for e in errors], 0.03, 0.05))

# =====================================================================
# Refined estimate, four layers
# =====================================================================

factors4 = m.carrier_factors(soft4, cfg['pivot_min'])
refined = m.partition_pass(grid4, soft4, factors4, cfg)
d_values, means = [], []
for w, result in enumerate(refined):
    first = 24 * w
    last = first + (12 if w == m.WINDOWS - 1 else 24)
    for layer in range(4):
        d_values.append(complex(*result['D'][layer]))
        means.append(sum(channels[layer](k) for k in range(first, last)) / (last - first))
errors = relative_errors(d_values, means)
gain = sum(abs(d) for d in d_values) / sum(abs(h) for h in means)
verdict, detail = check_close(errors, 0.02, 0.05)
report('(b) refined D against the window mean', verdict, detail + ', gain %.4f' % gain)
exact_d = [mean * (1 + 0.001j) for mean in means]
report('(b) check accepts a near-exact D', *check_close(relative_errors(exact_d, means), 0.02, 0.05))
expect_reject('(b) refined D', check_close(relative_errors([0.9 * d for d in exact_d], means),
                                           0.02, 0.05))

# =====================================================================
# Two layers
# =====================================================================

rng = random.Random(21)
channels2 = [two_path_channel(rng, 8192, 0.25, 250e-9) for _ in range(2)]
channels2 += [flat_channel(0j)] * 2
grid2, soft2 = build_case(channels2, 2, 22, cfg)
factors2 = m.carrier_factors(soft2, cfg['pivot_min'])
ok_by_window = [factors2[w]['ok'] for w in range(m.WINDOWS)]
plain = m.partition_pass(grid2, None, None, cfg)
mixed = m.partition_pass(grid2, soft2, factors2, cfg)
est_plain, _ = estimates(plain)
est_mixed, flag_mixed = estimates(mixed)
kept = all(est_mixed[layer] == est_plain[layer] for layer in (2, 3))
flags = (all(flag_mixed[layer][k] == 1 for layer in (2, 3) for k in range(m.SUBCARRIERS))
         and all(flag_mixed[layer][k] == 0 for layer in (0, 1) for k in range(m.SUBCARRIERS)))
report('(c) two layers, ok and kept DMRS estimate', *check_two_layer(ok_by_window, kept, flags))
expect_reject('(c) two layers',
              check_two_layer([[1, 1, 1, 0]] + ok_by_window[1:], kept, flags))

# =====================================================================
# Full-scale window
# =====================================================================

corners = [(-32768, -32768), (-32768, 32767), (32767, -32768), (32767, 32767)]
soft_corners = [(-32, -32), (-32, 31), (31, -32), (31, 31)]
sums, raw_sums = [], []
for y in corners:
    for x in soft_corners:
        window_grid = [(y, y)] * m.WINDOW_SAMPLES
        layers = (x, (0, 0), (0, 0), (0, 0))
        window_soft = [(layers, layers)] * m.WINDOW_SAMPLES
        sums.append(m.correlate(window_grid, window_soft)[0])
        raw_sums.append((2 * m.WINDOW_SAMPLES * (y[0] * x[0] + y[1] * x[1]),
                         2 * m.WINDOW_SAMPLES * (y[1] * x[0] - y[0] * x[1])))
report('(d) full-scale rank-1 correlation fits 28 bits', *check_fits(sums, 28))
expect_reject('(d) correlation width', check_fits(raw_sums, 28))

full = ((-32, -32),) * 4
g_full = m.gram([(full, full)] * m.WINDOW_SAMPLES)
report('(d) full-scale Gram fits 22 bits',
       *check_fits([g_full[a][b] for a in range(4) for b in range(4)], 22))

# =====================================================================
# Flat channel at the band edges
# =====================================================================

flat_values = [6000 + 2500j, -3000 + 7000j, 5000 - 5000j, -7000 - 1000j]
grid_flat, _ = build_case([flat_channel(v) for v in flat_values], 4, 31, cfg)
est_flat, _ = estimates(m.partition_pass(grid_flat, None, None, cfg))
edges = list(range(24)) + list(range(m.SUBCARRIERS - 24, m.SUBCARRIERS))
errors = [e for layer in range(4)
          for e in relative_errors([est_flat[layer][k] for k in edges], [flat_values[layer]] * 48)]
report('(e) flat channel keeps its gain at both edges', *check_close(errors, 0.005, 0.01))
dropped = [est_flat[layer][k] * (0.5 if k in (0, m.SUBCARRIERS - 1) else 1)
           for layer in range(4) for k in edges]
expect_reject('(e) flat channel edges',
              check_close(relative_errors(dropped, [v for v in flat_values for _ in edges]),
                          0.005, 0.01))

print('%d passed, %d failed' % (results['passed'], results['failed']))
sys.exit(1 if results['failed'] else 0)
