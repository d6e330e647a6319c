#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_search_cases.py
# Search unit cases from the reference model
# ----------------------------------------------------------------------

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_random  # noqa: E402
import lsd_model as lsd  # noqa: E402

# ----------------------------------------------------------------------
# Record layout, most significant field first
# ----------------------------------------------------------------------

GAP_BITS     = 16
BUDGET_BITS  = 8
USED_BITS    = 16
END_GAP      = (1 << GAP_BITS) - 1

RANDOM_SNRS    = (5.0, 15.0, 25.0, 35.0, 45.0)
RANDOM_PRIORS  = (0.0, 2.0, 6.0)
BUDGETS        = (8, 17, 32)
OVERFLOW_SEEDS = 4000


def record_bits(list_size):
    return GAP_BITS + BUDGET_BITS + 192 + 112 + 120 + USED_BITS + list_size * (15 + 24)


def pack_fields(values, widths):
    word = 0
    for value, width in zip(values, widths):
        if not 0 <= value < (1 << width):
            raise ValueError(f"{value} does not fit {width} bits")
        word = (word << width) | value
    return word


def pack_case(gap, budget, chan, rx, prior, result, list_size):
    chan_word = lsd.pack_channel(chan, 0) & ((1 << 192) - 1)
    vector = lsd.pack_vector(rx, prior, 0, 0)
    rx_word = vector & ((1 << 112) - 1)
    prior_word = (vector >> 112) & ((1 << 120) - 1)

    used = 0
    dist = 0
    bits = 0
    for i, (distance, leaf) in enumerate(result):
        used |= 1 << i
        dist |= distance << (15 * i)
        bits |= leaf << (24 * i)

    return pack_fields(
        (gap, budget, chan_word, rx_word, prior_word, used, dist, bits),
        (GAP_BITS, BUDGET_BITS, 192, 112, 120, USED_BITS, 15 * list_size, 24 * list_size))


# ----------------------------------------------------------------------
# Case sources
# ----------------------------------------------------------------------

def random_problem(seed, snr, prior_mean):
    case = gen_random.random_case(seed, snr, prior_mean)
    return case.channel_values, case.rx, case.priors


def extreme_problem(rng):
    """Full-range values, to reach the widest sums and the saturations."""
    chan = [rng.choice((-2048, 2047, rng.randrange(-2048, 2048))) for _ in range(16)]
    rx = [rng.choice((-8192, 8191, rng.randrange(-8192, 8192))) for _ in range(8)]
    prior = [rng.randrange(-16, 16) for _ in range(24)]
    return chan, rx, prior


def corner_problems():
    yield [-2048] * 16, [8191] * 8, [-16] * 24
    yield [-2048] * 16, [-8192] * 8, [15] * 24
    yield [2047] * 4 + [-2048, 2047] * 6, [-8192, 8191] * 4, [-16, 15, 0] * 8
    yield [0] * 16, [0] * 8, [0] * 24
    yield [1] * 16, [3, -3, 5, -5, 7, -7, 1, -1], [1, -1] * 12


def overflow_levels(chan, rx, prior, budget, list_size):
    """Levels whose store was cut at its limit with a later pop from it."""
    trace = []
    lsd.search(chan, rx, prior, budget, list_size, trace)
    cut = set()
    found = set()
    for record in trace:
        if record.kind == "pop" and record.level in cut:
            found.add(record.level)
        if record.stored is None:
            continue
        level = record.level - 1
        limit = lsd.STORE_LIMIT[level]
        inside = [child for child in record.children[1:] if lsd.below(child[1], record.radius)]
        if len(inside) >= limit and (len(inside) > limit or limit == 7):
            cut.add(level)
    return found


def overflow_cases(rng, budget, list_size):
    """One problem per store level that overflows the level and pops from it."""
    wanted = set(lsd.STORE_LIMIT)
    cases = []
    for seed in range(OVERFLOW_SEEDS):
        if not wanted:
            break
        snr = rng.choice((0.0, 5.0, 10.0))
        chan, rx, prior = random_problem(10000 + seed, snr, 0.0)
        levels = overflow_levels(chan, rx, prior, budget, list_size) & wanted
        if levels:
            wanted -= levels
            cases.append((chan, rx, prior, sorted(levels)))
    if wanted:
        raise RuntimeError(f"no overflow case found for levels {sorted(wanted)}")
    return cases


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Write search unit cases as one hex record a line.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--list-size", type=int, default=lsd.LIST_SIZE)
    parser.add_argument("--random", type=int, default=12, help="random problems per SNR and budget")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", type=int, default=-1,
                        help="flip one expected distance bit of this case (checks that the bench fails)")
    args = parser.parse_args(argv)

    rng = random.Random(args.seed)
    size = args.list_size
    records = []
    summary = {}

    def add(name, gap, budget, chan, rx, prior):
        result = lsd.search(chan, rx, prior, budget, size)
        records.append((gap, budget, chan, rx, prior, result))
        summary[name] = summary.get(name, 0) + 1

    for budget in BUDGETS:
        # Full rate: one load every 32 cycles
        for snr in RANDOM_SNRS:
            for n in range(args.random):
                prior_mean = RANDOM_PRIORS[n % len(RANDOM_PRIORS)]
                chan, rx, prior = random_problem(args.seed * 100000 + budget * 1000 + n, snr, prior_mean)
                add(f"random B={budget}", 32, budget, chan, rx, prior)

        # Irregular gaps of 32 to 40 cycles and some long pauses
        for n in range(args.random):
            chan, rx, prior = random_problem(rng.randrange(1 << 30), rng.choice(RANDOM_SNRS), 0.0)
            add(f"random B={budget}", rng.choice((32, 33, 35, 37, 40, 200)), budget, chan, rx, prior)

        for n in range(args.random):
            add(f"extreme B={budget}", 32, budget, *extreme_problem(rng))

        for problem in corner_problems():
            add(f"corner B={budget}", 32, budget, *problem)

        # A budget of 8 reaches the leaves once and never pops
        if budget >= 17:
            for chan, rx, prior, levels in overflow_cases(rng, budget, size):
                add(f"overflow B={budget}", 32, budget, chan, rx, prior)
                summary.setdefault(f"overflow levels B={budget}", set()).update(levels)

    width = record_bits(size)
    digits = (width + 3) // 4
    with open(args.out, "w") as out:
        for number, (gap, budget, chan, rx, prior, result) in enumerate(records):
            word = pack_case(gap, budget, chan, rx, prior, result, size)
            if number == args.corrupt:
                word ^= 1 << (24 * size)
            out.write(f"{word:0{digits}x}\n")
        out.write(f"{END_GAP << (width - GAP_BITS):0{digits}x}\n")

    for name, value in summary.items():
        if isinstance(value, set):
            value = " ".join(str(level) for level in sorted(value))
        print(f"{name:24s} {value}")
    print(f"{'cases':24s} {len(records)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
