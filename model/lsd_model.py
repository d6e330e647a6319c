# ----------------------------------------------------------------------
# lsd_model.py
# Bit-exact reference model of Vasteras-LSD
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import deque
from dataclasses import dataclass
from pathlib import Path
from typing import NamedTuple

# ----------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------

LEVELS           = 8
ROOT_LEVEL       = 9
BITS             = 24
LEAVES_TO_LIST   = 4
STORE_LIMIT      = {8: 7, 7: 7, 6: 3, 5: 3, 4: 2, 3: 2, 2: 2}

METRIC_MAX       = 32767
ERROR_MAX        = 2047
LLR_MAX          = 127

CHAN_BITS        = 12
RX_BITS          = 14
PRIOR_BITS       = 5
LLR_BITS         = 8

# The candidate list length is set once, in the RTL package
PACKAGE_FILE     = Path(__file__).resolve().parent.parent / "rtl" / "common" / "lsd_pkg.sv"


def package_list_size(path=PACKAGE_FILE):
    match = re.search(r"localparam\s+int\s+LIST_SIZE\s*=\s*(\d+)\s*;", path.read_text())
    if match is None:
        raise RuntimeError(f"LIST_SIZE not found in {path}")
    return int(match.group(1))


LIST_SIZE        = package_list_size()
TAG_BITS         = 16
INDEX_BITS       = 6

WORD_BITS        = 256
RESULT_BITS      = 208
CONFIG_FLAG      = 1 << 255

CHANNELS         = 64
ENGINES          = 8
VECTOR_ADDRESSES = 64

BUDGET_MIN       = 8
BUDGET_MAX       = 32
BUDGET_DEFAULT   = 32
SCALE_MIN        = 1
SCALE_MAX        = 16
SCALE_DEFAULT    = 16
LATENCY_MIN      = 170
LATENCY_MAX      = 320
LATENCY_DEFAULT  = 320

CHANNEL_NAMES = (
    "d1", "d2", "d3", "d4",
    "re_r12", "im_r12", "re_r13", "im_r13", "re_r14", "im_r14",
    "re_r23", "im_r23", "re_r24", "im_r24",
    "re_r34", "im_r34",
)


# ----------------------------------------------------------------------
# Field helpers
# ----------------------------------------------------------------------

def signed_range(width):
    return -(1 << (width - 1)), (1 << (width - 1)) - 1


def put_signed(value, width):
    low, high = signed_range(width)
    if not low <= value <= high:
        raise ValueError(f"{value} does not fit {width} signed bits")
    return value & ((1 << width) - 1)


def put_unsigned(value, width):
    if not 0 <= value < (1 << width):
        raise ValueError(f"{value} does not fit {width} unsigned bits")
    return value


def get_signed(word, lsb, width):
    raw = (word >> lsb) & ((1 << width) - 1)
    if raw >> (width - 1):
        raw -= 1 << width
    return raw


def get_unsigned(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


# ----------------------------------------------------------------------
# Word formats
# ----------------------------------------------------------------------

class ChannelWord(NamedTuple):
    values: tuple
    index: int


class VectorWord(NamedTuple):
    rx: tuple
    priors: tuple
    tag: int
    index: int


class ConfigPacket(NamedTuple):
    budget: int
    scale: int
    latency: int


class LlrWord(NamedTuple):
    llrs: tuple
    tag: int


def pack_channel(values, index):
    if len(values) != 16:
        raise ValueError("a channel word holds 16 values")
    word = 0
    for position, value in enumerate(values):
        word |= put_signed(value, CHAN_BITS) << (CHAN_BITS * position)
    word |= put_unsigned(index, INDEX_BITS) << 192
    return word


def unpack_channel(word):
    values = tuple(get_signed(word, CHAN_BITS * p, CHAN_BITS) for p in range(16))
    return ChannelWord(values, get_unsigned(word, 192, INDEX_BITS))


def pack_vector(rx, priors, tag, index):
    if len(rx) != LEVELS or len(priors) != BITS:
        raise ValueError("a vector word holds 8 received values and 24 priors")
    word = 0
    for r, value in enumerate(rx):
        word |= put_signed(value, RX_BITS) << (RX_BITS * r)
    for k, value in enumerate(priors):
        word |= put_signed(value, PRIOR_BITS) << (112 + PRIOR_BITS * k)
    word |= put_unsigned(tag, TAG_BITS) << 232
    word |= put_unsigned(index, INDEX_BITS) << 248
    return word


def is_config(word):
    return bool(word & CONFIG_FLAG)


def unpack_vector(word):
    if is_config(word):
        raise ValueError("bit 255 is set, this is a configuration packet")
    rx = tuple(get_signed(word, RX_BITS * r, RX_BITS) for r in range(LEVELS))
    priors = tuple(get_signed(word, 112 + PRIOR_BITS * k, PRIOR_BITS) for k in range(BITS))
    return VectorWord(rx, priors, get_unsigned(word, 232, TAG_BITS), get_unsigned(word, 248, INDEX_BITS))


def pack_config(budget, scale, latency):
    word = CONFIG_FLAG
    word |= put_unsigned(budget, 6)
    word |= put_unsigned(scale, 5) << 8
    word |= put_unsigned(latency, 9) << 16
    return word


def unpack_config(word):
    """Raw fields of a configuration packet, before clamping."""
    if not is_config(word):
        raise ValueError("bit 255 is clear, this is a vector word")
    return ConfigPacket(get_unsigned(word, 0, 6), get_unsigned(word, 8, 5), get_unsigned(word, 16, 9))


def pack_llr(llrs, tag):
    if len(llrs) != BITS:
        raise ValueError("an LLR word holds 24 LLRs")
    word = 0
    for k, value in enumerate(llrs):
        if not -LLR_MAX <= value <= LLR_MAX:
            raise ValueError(f"LLR {value} is outside -127 to +127")
        word |= put_signed(value, LLR_BITS) << (LLR_BITS * k)
    word |= put_unsigned(tag, TAG_BITS) << 192
    return word


def unpack_llr(word):
    llrs = tuple(get_signed(word, LLR_BITS * k, LLR_BITS) for k in range(BITS))
    return LlrWord(llrs, get_unsigned(word, 192, TAG_BITS))


# ----------------------------------------------------------------------
# Configuration clamping
# ----------------------------------------------------------------------

def clamp(value, low, high):
    return min(max(value, low), high)


def clamp_config(budget, scale, latency):
    return ConfigPacket(clamp(budget, BUDGET_MIN, BUDGET_MAX),
                        clamp(scale, SCALE_MIN, SCALE_MAX),
                        clamp(latency, LATENCY_MIN, LATENCY_MAX))


# ----------------------------------------------------------------------
# Real-valued problem
# ----------------------------------------------------------------------

def gray(x):
    return x ^ (x >> 1)


def pam(x):
    return 2 * x - 7


def real_matrix(values):
    """8x8 real upper triangular T from the 16 channel values."""
    diagonal = values[0:4]
    off = {}
    position = 4
    for i in range(1, 5):
        for j in range(i + 1, 5):
            off[(i, j)] = (values[position], values[position + 1])
            position += 2

    t = [[0] * LEVELS for _ in range(LEVELS)]
    for i in range(1, 5):
        t[2 * i - 2][2 * i - 2] = diagonal[i - 1]
        t[2 * i - 1][2 * i - 1] = diagonal[i - 1]
        for j in range(i + 1, 5):
            re, im = off[(i, j)]
            t[2 * i - 2][2 * j - 2] = re
            t[2 * i - 1][2 * j - 1] = re
            t[2 * i - 2][2 * j - 1] = -im
            t[2 * i - 1][2 * j - 2] = im
    return t


def penalty(x, r, priors):
    g = gray(x)
    total = 0
    for j in range(3):
        a = priors[3 * r + j]
        if (g >> j) & 1:
            if a > 0:
                total += a
        elif a < 0:
            total -= a
    return total


def leaf_bits(path):
    """24 bits of a leaf from its indices, path[level] for levels 1 to 8."""
    bits = 0
    for r in range(LEVELS):
        bits |= gray(path[r + 1]) << (3 * r)
    return bits


# ----------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------

@dataclass
class Expansion:
    """One expansion of a search, as recorded in the trace."""
    k: int
    kind: str
    radius: int | None
    level: int | None = None
    index: int | None = None
    path: tuple = ()
    metric: int | None = None
    b: int | None = None
    children: tuple = ()
    stored: tuple | None = None
    leaves: tuple | None = None
    candidates: tuple = ()
    stores: dict | None = None


def list_radius(candidates, list_size):
    """Radius of a list, None while it is not full (infinite)."""
    if len(candidates) < list_size:
        return None
    return candidates[-1][0]


def below(metric, radius):
    return radius is None or metric < radius


def merge_leaves(candidates, leaves, list_size):
    merged = list(candidates)
    for leaf in leaves:
        position = len(merged)
        while position > 0 and merged[position - 1][0] > leaf[0]:
            position -= 1
        merged.insert(position, leaf)
    return merged[:list_size]


def expand_children(t, rx, priors, path, level, metric):
    """Children of a node at level, in rank order, with b of their dimension."""
    r = level - 2
    interference = 0
    for c in range(r + 1, LEVELS):
        interference += t[r][c] * pam(path[c + 1])
    b = rx[r] - interference

    children = []
    for x in range(8):
        e = b - t[r][r] * pam(x)
        m = min(abs(e), ERROR_MAX)
        child = min(metric + ((m * m) >> 8) + penalty(x, r, priors), METRIC_MAX)
        children.append((child, x))
    children.sort()
    return b, [(x, child) for child, x in children]


def search(chan_values16, rx8, priors24, budget, list_size=LIST_SIZE, trace=None, *, radius_lag=1):
    """Final candidate list [(distance, bits24), ...] of one search.

    radius_lag is the number of expansions by which the radius trails the
    list merges. The detector uses 1. The value 0 gives a same-cycle
    variant, which the tests use to show that the rule changes results.
    """
    t = real_matrix(chan_values16)
    path = [0] * (ROOT_LEVEL + 1)
    stores = {level: [] for level in STORE_LIMIT}
    candidates = []
    history = []
    previous = None
    finished = False

    for k in range(budget):
        source = k - 1 - radius_lag
        radius = list_radius(history[source], list_size) if source >= 0 else None

        # Node selection
        node = None
        kind = "idle"
        if k == 0:
            kind = "root"
            node = (ROOT_LEVEL, None, 0)
        elif not finished:
            parent_level, first_child, parent_radius = previous
            if parent_level >= 3 and below(first_child[1], parent_radius):
                kind = "descend"
                node = (parent_level - 1, first_child[0], first_child[1])
            else:
                for level in range(2, LEVELS + 1):
                    entries = stores[level]
                    if entries and below(entries[0][1], radius):
                        kind = "pop"
                        x, metric = entries.pop(0)
                        node = (level, x, metric)
                        break
                if node is None:
                    finished = True

        if node is None:
            history.append(candidates)
            if trace is not None:
                trace.append(Expansion(k, kind, radius, candidates=tuple(candidates),
                                       stores={level: tuple(s) for level, s in stores.items()}))
            continue

        # Expansion
        level, x, metric = node
        if level <= LEVELS:
            path[level] = x
        b, children = expand_children(t, rx8, priors24, path, level, metric)

        stored = None
        leaves = None
        if level >= 3:
            limit = STORE_LIMIT[level - 1]
            stored = [child for child in children[1:1 + limit] if below(child[1], radius)]
            stores[level - 1] = list(stored)
        else:
            leaves = []
            for leaf_x, distance in children[:LEAVES_TO_LIST]:
                path[1] = leaf_x
                leaves.append((distance, leaf_bits(path)))
            candidates = merge_leaves(candidates, leaves, list_size)
        previous = (level, children[0], radius)
        history.append(candidates)

        if trace is not None:
            trace.append(Expansion(
                k, kind, radius, level, x,
                tuple(path[l] for l in range(LEVELS, level - 1, -1)),
                metric, b, tuple(children),
                None if stored is None else tuple(stored),
                None if leaves is None else tuple(leaves),
                tuple(candidates),
                {l: tuple(s) for l, s in stores.items()}))

    return list(candidates)


# ----------------------------------------------------------------------
# LLR computation
# ----------------------------------------------------------------------

def bit_distances(candidates, k):
    """(D1, D0) of bit k, None where no entry has that value."""
    ones = [distance for distance, bits in candidates if (bits >> k) & 1]
    zeros = [distance for distance, bits in candidates if not (bits >> k) & 1]
    return (min(ones) if ones else None, min(zeros) if zeros else None)


def llr(candidates, priors24, scale):
    llrs = []
    for k in range(BITS):
        d1, d0 = bit_distances(candidates, k)
        if d1 is None:
            llrs.append(LLR_MAX)
        elif d0 is None:
            llrs.append(-LLR_MAX)
        else:
            t = (d1 - d0) - priors24[k]
            llrs.append(clamp((scale * t) // 16, -LLR_MAX, LLR_MAX))
    return llrs


# ----------------------------------------------------------------------
# Detection of one vector
# ----------------------------------------------------------------------

def detect(channel_word, vector_word, budget, scale, list_size=LIST_SIZE, trace=None):
    """LLR word of one vector. budget and scale are used as given."""
    channel = unpack_channel(channel_word)
    vector = unpack_vector(vector_word)
    if channel.index != vector.index:
        raise ValueError(f"vector uses channel {vector.index}, word is channel {channel.index}")
    candidates = search(channel.values, vector.rx, vector.priors, budget, list_size, trace)
    return pack_llr(llr(candidates, vector.priors, scale), vector.tag)


# ----------------------------------------------------------------------
# Transaction-level top
# ----------------------------------------------------------------------

class ChannelUnknown(Exception):
    pass


@dataclass(frozen=True)
class Result:
    """Expected LLR word of one accepted vector."""
    number: int
    engine: int
    address: int
    channel: int
    tag: int
    budget: int
    scale: int
    latency: int
    accepted: int | None
    cycle: int | None
    word: int


class LsdTop:

    def __init__(self, list_size=LIST_SIZE):
        self.list_size = list_size
        self.pending = deque()
        self.reset()

    def reset(self, cycle=None):
        """rst_n low in cycle (None drops every pending result)."""
        self.channels = [None] * CHANNELS
        self.config = ConfigPacket(BUDGET_DEFAULT, SCALE_DEFAULT, LATENCY_DEFAULT)
        self.count = 0
        if cycle is None:
            self.pending.clear()
        else:
            self.pending = deque(result for result in self.pending
                                 if result.cycle is not None and result.cycle <= cycle)

    def write_channel(self, word):
        index = unpack_channel(word).index
        self.channels[index] = word
        return index

    def configure(self, word):
        self.config = clamp_config(*unpack_config(word))
        return self.config

    def accept_vector(self, word, cycle=None):
        vector = unpack_vector(word)
        channel_word = self.channels[vector.index]
        if channel_word is None:
            raise ChannelUnknown(f"channel {vector.index} not written since reset")

        budget, scale, latency = self.config
        number = self.count
        self.count += 1
        result = Result(
            number=number,
            engine=number % ENGINES,
            address=(number // ENGINES) % VECTOR_ADDRESSES,
            channel=vector.index,
            tag=vector.tag,
            budget=budget,
            scale=scale,
            latency=latency,
            accepted=cycle,
            cycle=None if cycle is None else cycle + latency,
            word=detect(channel_word, word, budget, scale, self.list_size))
        self.pending.append(result)
        return result

    def accept(self, word, cycle=None):
        """Vector port transfer, a vector word or a configuration packet."""
        if is_config(word):
            return self.configure(word)
        return self.accept_vector(word, cycle)

    def pop_result(self):
        return self.pending.popleft()


# ----------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------

def format_trace(trace):
    lines = []
    for record in trace:
        radius = "inf" if record.radius is None else record.radius
        if record.kind == "idle":
            lines.append(f"{record.k:3d} idle     radius {radius}")
            continue
        children = " ".join(f"{x}:{m}" for x, m in record.children)
        line = (f"{record.k:3d} {record.kind:8s} level {record.level} index {record.index} "
                f"metric {record.metric} radius {radius} b {record.b} | {children}")
        if record.stored is not None:
            line += " | stored " + " ".join(f"{x}:{m}" for x, m in record.stored)
        else:
            line += " | list " + " ".join(str(d) for d, _ in record.candidates)
        lines.append(line)
    return "\n".join(lines)


def main(argv=None):
    if __package__:
        from . import gen_random
    else:
        import gen_random

    parser = argparse.ArgumentParser(description="Run the reference model on one random vector.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--snr", type=float, default=gen_random.SNR_DEFAULT)
    parser.add_argument("--prior-mean", type=float, default=0.0)
    parser.add_argument("--budget", type=int, default=BUDGET_DEFAULT)
    parser.add_argument("--scale", type=int, default=SCALE_DEFAULT)
    parser.add_argument("--trace", action="store_true")
    args = parser.parse_args(argv)

    budget, scale, _ = clamp_config(args.budget, args.scale, LATENCY_DEFAULT)
    case = gen_random.random_case(args.seed, args.snr, args.prior_mean)
    trace = []
    word = detect(case.channel_word, case.vector_word, budget, scale, trace=trace)
    candidates = trace[-1].candidates

    print(f"seed {args.seed}  snr {args.snr} dB  budget {budget}  scale {scale}")
    print("channel values   " + " ".join(f"{n}={v}" for n, v in zip(CHANNEL_NAMES, case.channel_values)))
    print(f"received values  {list(case.rx)}")
    print(f"priors           {list(case.priors)}")
    print(f"tag {case.tag:#06x}  channel index {case.index}  sent bits {case.bits:06x}")
    print(f"channel word     {case.channel_word:064x}")
    print(f"vector word      {case.vector_word:064x}")
    if args.trace:
        print(format_trace(trace))
    print("final list       " + " ".join(f"{d}:{bits:06x}" for d, bits in candidates))
    print(f"LLRs             {list(unpack_llr(word).llrs)}")
    print(f"LLR word         {word:052x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
