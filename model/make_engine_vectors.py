# ----------------------------------------------------------------------------
# make_engine_vectors.py
# Writes the engine unit bench vectors from the model
# ----------------------------------------------------------------------------

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gd_model as model

GENERATOR = "model/make_engine_vectors.py"
PERIOD = 64

# Sessions run the sequencer from idle to idle with one level table and shift.
# F is a period with a forward segment, N a period without one.
SESSIONS = [
    # (levels, samples, shift, periods)
    ("random",  "random",  3, "FFFF"),
    ("extreme", "extreme", 0, "FNFF"),
    ("channel", "channel", 5, "FFF"),
    ("random",  "extreme", 7, "FF"),
    ("channel", "channel", 1, "FNNF"),
    ("random",  "random",  2, "F"),
    ("extreme", "random",  4, "FF"),
    ("channel", "extreme", 6, "FFF"),
]


def clamp6(value):
    return max(-32, min(31, value))


def make_levels(rng, kind):
    if kind == "random":
        return [rng.randint(-32, 31) for _ in range(64)]
    if kind == "extreme":
        return [rng.choice((-32, 31, -32, 31, 0)) for _ in range(64)]
    levels = []
    for index in range(64):
        bits = [2 * ((index >> shift) & 1) - 1 for shift in (5, 4, 3, 2, 1, 0)]
        up_prev, up_cur, own_prev, own_cur, lo_prev, lo_cur = bits
        value = 10 * own_cur + 3 * own_prev + 4 * (up_cur + lo_cur) + (up_prev + lo_prev)
        levels.append(clamp6(value))
    return levels


def make_window(rng, kind, levels):
    ys = []
    ibs = []
    for _ in range(32):
        ib = tuple(rng.randint(0, 1) for _ in range(4))
        if kind == "random":
            y3 = tuple(rng.randint(-32, 31) for _ in range(3))
        elif kind == "extreme":
            y3 = tuple(rng.choice((-32, 31, rng.randint(-32, 31))) for _ in range(3))
        else:
            index = rng.randint(0, 63)
            y3 = tuple(clamp6(levels[(index + 9 * k) % 64] + round(rng.gauss(0.0, 3.0)))
                       for k in range(3))
        ys.append(y3)
        ibs.append(ib)
    return ys, ibs


def to_bits(value, bits):
    return value & ((1 << bits) - 1)


def pack_metrics(vector, bits):
    word = 0
    for state, value in enumerate(vector):
        word |= to_bits(value, bits) << (bits * state)
    return word


def pack_samples(y3):
    return to_bits(y3[0], 6) | (to_bits(y3[1], 6) << 6) | (to_bits(y3[2], 6) << 12)


def pack_ibits(ib):
    up_prev, up_cur, lo_prev, lo_cur = ib
    return up_prev | (up_cur << 1) | (lo_prev << 2) | (lo_cur << 3)


def build(seed):
    rng = random.Random(seed)
    stimulus = []
    level_tables = []
    llrs = []
    alphas = []
    betas = []
    index = 0

    def line(active, cyc, fwd_valid, samples, ibits, tag, shift, load):
        nonlocal index
        stimulus.append(active | (cyc << 1) | (fwd_valid << 7) | (samples << 8) | (ibits << 26)
                        | (tag << 30) | (shift << 37) | (load << 40))
        if active:
            index += 1

    for levels_kind, samples_kind, shift, periods in SESSIONS:
        levels = make_levels(rng, levels_kind)
        level_tables.append(levels)

        # idle gap, the new table and shift land in its first cycle
        gap = rng.randint(3, 6)
        for i in range(gap):
            line(0, 0, 0, rng.getrandbits(18), rng.getrandbits(4), 0, shift, int(i == 0))

        # half null period ahead of the first forward
        for cyc in range(32, PERIOD):
            line(1, cyc, 0, rng.getrandbits(18), rng.getrandbits(4), rng.getrandbits(7), shift, 0)

        # the last forward is followed by its flush and a full null period
        for kind in periods + "NN":
            start = index
            if kind == "N":
                for cyc in range(PERIOD):
                    line(1, cyc, 0, rng.getrandbits(18), rng.getrandbits(4), rng.getrandbits(7),
                         shift, 0)
                continue

            tag = rng.getrandbits(7)
            windows = [make_window(rng, samples_kind, levels) for _ in range(2)]
            for cyc in range(PERIOD):
                ys, ibs = windows[cyc & 1]
                step = cyc >> 1
                line(1, cyc, 1, pack_samples(ys[step]), pack_ibits(ibs[step]), tag, shift, 0)

            forward = [model.forward_window(ys, ibs, levels) for ys, ibs in windows]
            backward = [model.backward_window(ys, ibs, levels) for ys, ibs in windows]
            values = [model.window_llrs(ys, ibs, levels, shift) for ys, ibs in windows]

            for element in range(PERIOD):
                window, step = element & 1, element >> 1
                alphas.append((start + element, forward[window][step]))

            # the backward takes the elements in reverse order in the next period
            for position in range(PERIOD):
                element = PERIOD - 1 - position
                window, step = element & 1, element >> 1
                reference = start + PERIOD + position
                relative = model.relative_alphas(forward[window][step])[1:]
                betas.append((reference, backward[window][step], relative))
                value = 0
                for k, llr in enumerate(values[window][step]):
                    value |= to_bits(llr, 5) << (5 * k)
                llrs.append((reference, tag, window, step, value))

    # idle tail so the last outputs are seen
    for _ in range(4):
        line(0, 0, 0, 0, 0, 0, 0, 0)

    return stimulus, level_tables, llrs, alphas, betas


def write_hex(path, layout, digits, words):
    with open(path, "w") as handle:
        handle.write(f"// Generated by {GENERATOR}; do not edit. {layout}\n")
        handle.write(f"{len(words):0{digits}x}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description="Engine unit bench vectors")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases", "engine_unit"))
    args = parser.parse_args()

    stimulus, level_tables, llrs, alphas, betas = build(args.seed)
    os.makedirs(args.out, exist_ok=True)

    write_hex(os.path.join(args.out, "stimulus.hex"),
              "First word: count. Bits: 0 active, 6:1 cyc, 7 fwd_valid, 25:8 samples, "
              "29:26 ibits, 36:30 tag, 39:37 shift, 40 next level table", 16, stimulus)
    write_hex(os.path.join(args.out, "levels.hex"),
              "First word: count. Level i in bits 6i+5:6i", 96,
              [pack_metrics(levels, 6) for levels in level_tables])
    write_hex(os.path.join(args.out, "llr.hex"),
              "First word: count. Bits: 14:0 LLRs, 19:15 step, 20 window, 27:21 tag, "
              "63:32 reference run-cycle", 16,
              [value | (step << 15) | (window << 20) | (tag << 21) | (reference << 32)
               for reference, tag, window, step, value in llrs])
    write_hex(os.path.join(args.out, "alpha.hex"),
              "First word: count. Bits: 71:0 alpha, 103:72 reference run-cycle", 26,
              [pack_metrics(alpha, 9) | (reference << 72) for reference, alpha in alphas])
    write_hex(os.path.join(args.out, "beta.hex"),
              "First word: count. Bits: 71:0 beta, 127:72 relative alpha of states 1 to 7, "
              "159:128 reference run-cycle", 40,
              [pack_metrics(beta, 9) | (pack_metrics(relative, 8) << 72) | (reference << 128)
               for reference, beta, relative in betas])


if __name__ == "__main__":
    main()
