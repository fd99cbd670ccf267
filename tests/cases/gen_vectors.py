# =====================================================================
# gen_vectors.py   expected estimate beats for the testbench
# =====================================================================
"""Writes vectors.txt: one DMRS-only pass and one refinement pass.

The testbench regenerates the stimulus from the seed with the same
xorshift32 rule, so the file holds the seed, the lead, the register
writes and the expected beats of a few windows only.
"""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', 'model'))
import dace_model as m

SEED = 0x5EED_DACE
LEAD = 300
WINDOWS = (0, 1, 2, 67, 134, 135, 136)
PASSES = (0, 1)

# Register writes ahead of the first pass
REGISTERS = (
    (0x010, 0x0123),
    (0x014, 7),
    (0x018, 0x01),
    (0x050, 5),
    (0x054, 23),
    (0x058, 64),
)


def config():
    cfg = m.default_cfg()
    cfg.update({'n_id': 0x0123, 'slot': 7, 'nscid': 1, 'pos3': 0,
                'weight': 5, 'amp': 23, 'pivot_min': 64})
    return cfg


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('-o', '--output', default=os.path.join(HERE, 'vectors.txt'))
    args = parser.parse_args()

    cfg = config()
    lines = ['# Written by tests/cases/gen_vectors.py from the reference model. Do not edit.',
             'seed 0x%08x' % SEED,
             'lead %d' % LEAD]
    lines += ['cfg 0x%03x 0x%08x' % (addr, value) for addr, value in REGISTERS]
    lines += ['pass %d %d' % (index, number) for index, number in enumerate(PASSES)]

    # Grid draws run on from one pass to the next, soft draws start with the first refinement pass
    grid = [m.grid_stimulus(SEED, p, len(PASSES) * m.PASS_SAMPLES) for p in range(8)]
    soft = [m.soft_stimulus(SEED, c) for c in range(2)]

    for index, number in enumerate(PASSES):
        first = index * m.PASS_SAMPLES
        for carrier in range(2):
            refine = number != 0
            factors = m.carrier_factors(soft[carrier], cfg['pivot_min']) if refine else None
            for antenna in range(4):
                p = 4 * carrier + antenna
                samples = grid[p][first:first + m.PASS_SAMPLES]
                lines.append('stim %d %d 0x%08x' % (index, p, m.pack_complex(samples[0][0], 16)))
                windows = m.partition_pass(samples, soft[carrier] if refine else None, factors, cfg)
                for w in WINDOWS:
                    for beat, (word, dmrs_only) in enumerate(windows[w]['beats']):
                        lines.append('beat %d %d %d %d %d %016x' % (index, p, w, beat, dmrs_only, word))

    with open(args.output, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('%s: %d lines' % (args.output, len(lines)))


if __name__ == '__main__':
    main()
