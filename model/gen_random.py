# ----------------------------------------------------------------------
# gen_random.py
# Seeded random detection problems for Vasteras-LSD
# ----------------------------------------------------------------------

import argparse
import math
import random
import sys
from dataclasses import dataclass

if __package__:
    from . import lsd_model as lsd
else:
    import lsd_model as lsd

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

LAYERS          = 4
SYMBOL_ENERGY   = 42.0
SNR_DEFAULT     = 35.0

CHAN_LIMIT      = (1 << (lsd.CHAN_BITS - 1)) - 1
RX_LIMIT        = (1 << (lsd.RX_BITS - 1)) - 1
PRIOR_LOW       = -16
PRIOR_HIGH      = 15


@dataclass(frozen=True)
class Case:
    seed: int
    snr_db: float
    channel_values: tuple
    rx: tuple
    priors: tuple
    tag: int
    index: int
    symbols: tuple
    bits: int
    saturated: int
    channel_word: int
    vector_word: int


# ----------------------------------------------------------------------
# Complex QR decomposition
# ----------------------------------------------------------------------

def qr(h):
    """Modified Gram-Schmidt, R with a positive real diagonal."""
    size = len(h)
    columns = [[h[i][j] for i in range(size)] for j in range(size)]
    q = []
    r = [[0j] * size for _ in range(size)]
    for j in range(size):
        v = list(columns[j])
        for i, qi in enumerate(q):
            r[i][j] = sum(qi[n].conjugate() * v[n] for n in range(size))
            v = [v[n] - r[i][j] * qi[n] for n in range(size)]
        norm = math.sqrt(sum(abs(a) ** 2 for a in v))
        r[j][j] = complex(norm, 0.0)
        q.append([a / norm for a in v])
    return q, r


def saturate(value, limit):
    return min(max(value, -limit), limit)


def quantize(value, limit):
    """Round to the nearest integer and saturate; returns (value, clipped)."""
    rounded = math.floor(value + 0.5)
    clipped = saturate(rounded, limit)
    return clipped, clipped != rounded


# ----------------------------------------------------------------------
# Problem generator
# ----------------------------------------------------------------------

def unit_scale(snr_db):
    """Fixed-point units per real unit, so that 256 squared units are one LLR unit.

    The noise has variance N0 per complex dimension and the max-log LLR is
    a squared distance over N0, so the scale is 16 / sqrt(N0). The SNR is
    the symbol energy of one layer (42 for the unnormalized 64-QAM grid)
    over N0.
    """
    noise = SYMBOL_ENERGY / (10.0 ** (snr_db / 10.0))
    return 16.0 / math.sqrt(noise), noise


def random_priors(rng, bits, prior_mean):
    """Consistent Gaussian a-priori LLRs (variance twice the mean), 0 if prior_mean is 0."""
    if prior_mean <= 0:
        return (0,) * lsd.BITS
    sigma = math.sqrt(2.0 * prior_mean)
    priors = []
    for k in range(lsd.BITS):
        sign = -1.0 if (bits >> k) & 1 else 1.0
        value = math.floor(sign * prior_mean + rng.gauss(0.0, sigma) + 0.5)
        priors.append(min(max(value, PRIOR_LOW), PRIOR_HIGH))
    return tuple(priors)


def random_case(seed, snr_db=SNR_DEFAULT, prior_mean=0.0, index=None, tag=None):
    rng = random.Random(seed)

    # Channel and symbols
    h = [[complex(rng.gauss(0.0, 1.0), rng.gauss(0.0, 1.0)) / math.sqrt(2.0)
          for _ in range(LAYERS)] for _ in range(LAYERS)]
    symbols = tuple(rng.randrange(8) for _ in range(lsd.LEVELS))
    s = [complex(lsd.pam(symbols[2 * i]), lsd.pam(symbols[2 * i + 1])) for i in range(LAYERS)]

    # Received vector after Q^H
    scale, noise = unit_scale(snr_db)
    sigma = math.sqrt(noise / 2.0)
    y = [sum(h[i][j] * s[j] for j in range(LAYERS)) + complex(rng.gauss(0.0, sigma), rng.gauss(0.0, sigma))
         for i in range(LAYERS)]
    q, r = qr(h)
    z = [sum(q[i][n].conjugate() * y[n] for n in range(LAYERS)) for i in range(LAYERS)]

    # Fixed point
    saturated = 0
    raw = [r[i][i].real for i in range(LAYERS)]
    for i in range(LAYERS):
        for j in range(i + 1, LAYERS):
            raw += [r[i][j].real, r[i][j].imag]
    channel_values = []
    for value in raw:
        fixed, clipped = quantize(value * scale, CHAN_LIMIT)
        channel_values.append(fixed)
        saturated += clipped
    rx = []
    for value in z:
        for part in (value.real, value.imag):
            fixed, clipped = quantize(part * scale, RX_LIMIT)
            rx.append(fixed)
            saturated += clipped

    # Index, tag and priors
    # The priors are drawn last, so a feedback pass of the same seed sees the
    # same channel, received vector, index and tag.
    if index is None:
        index = rng.randrange(lsd.CHANNELS)
    if tag is None:
        tag = rng.randrange(1 << lsd.TAG_BITS)
    bits = 0
    for dim, x in enumerate(symbols):
        bits |= lsd.gray(x) << (3 * dim)
    priors = random_priors(rng, bits, prior_mean)

    return Case(
        seed=seed,
        snr_db=snr_db,
        channel_values=tuple(channel_values),
        rx=tuple(rx),
        priors=priors,
        tag=tag,
        index=index,
        symbols=symbols,
        bits=bits,
        saturated=saturated,
        channel_word=lsd.pack_channel(channel_values, index),
        vector_word=lsd.pack_vector(rx, priors, tag, index))


# ----------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Print random cases as hex: channel word, vector word, expected LLR word.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=8)
    parser.add_argument("--snr", type=float, default=SNR_DEFAULT)
    parser.add_argument("--prior-mean", type=float, default=0.0)
    parser.add_argument("--budget", type=int, default=lsd.BUDGET_DEFAULT)
    parser.add_argument("--scale", type=int, default=lsd.SCALE_DEFAULT)
    args = parser.parse_args(argv)

    budget, scale, _ = lsd.clamp_config(args.budget, args.scale, lsd.LATENCY_DEFAULT)
    for n in range(args.count):
        case = random_case(args.seed + n, args.snr, args.prior_mean)
        word = lsd.detect(case.channel_word, case.vector_word, budget, scale)
        print(f"{case.channel_word:064x} {case.vector_word:064x} {word:052x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
