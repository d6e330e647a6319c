#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_engine_cases.py
# Bank port traffic and expected results for the engine testbench
# ----------------------------------------------------------------------

import argparse
import os
import random
import sys

REPO = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(REPO, "model"))
sys.dont_write_bytecode = True

import gen_random  # noqa: E402
import lsd_model as lsd  # noqa: E402

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

FRAMES_PER_VECTOR = 8
WORKING_INDICES   = 6
READ_OFFSET       = 9

SEL_CHANNEL       = 0
SEL_VECTOR        = 1
SEL_CONFIG        = 2
SEL_IGNORED       = 3


# ----------------------------------------------------------------------
# Traffic
# ----------------------------------------------------------------------

class Traffic:
    """Frames at the engine pins, with the channel bank state the engine must see."""

    def __init__(self, seed, corrupt, list_size):
        self.rng = random.Random(seed)
        self.case_seed = seed * 100000
        self.corrupt = corrupt
        self.list_size = list_size
        self.lines = []
        self.reset_state()
        self.budget = lsd.BUDGET_DEFAULT
        self.scale = lsd.SCALE_DEFAULT
        self.vectors = 0
        self.r1_cases = 0

    def reset_state(self):
        self.channels = [None] * lsd.CHANNELS
        self.address = 0
        self.pending_channels = []
        self.indices = self.rng.sample(range(lsd.CHANNELS), WORKING_INDICES)

    def next_case(self, index, snr=None, prior_mean=None):
        self.case_seed += 1
        if snr is None:
            snr = self.rng.choice([8.0, 15.0, 22.0, 30.0, 40.0])
        if prior_mean is None:
            prior_mean = self.rng.choice([0.0, 0.0, 2.0, 6.0, 20.0])
        tag = self.rng.randrange(1, 1 << lsd.TAG_BITS)
        return gen_random.random_case(self.case_seed, snr, prior_mean, index=index, tag=tag)

    def random_channel_word(self, index):
        return self.next_case(index).channel_word

    # A frame holds the vector slot and the two channel slots
    def frame(self, slot0=None, channel1=None, channel2=None):
        kind0, addr0, data0, expected = 0, 0, 0, 0
        if slot0 is not None:
            kind0, addr0, data0 = slot0
        if kind0 == SEL_VECTOR:
            vector = lsd.unpack_vector(data0)
            channel_word = self.channels[vector.index]
            expected = lsd.detect(channel_word, data0, self.budget, self.scale, self.list_size)
            if self.corrupt and self.vectors == 3:
                expected ^= 1 << 17
            self.vectors += 1
        slots = []
        for word in (channel1, channel2):
            if word is None:
                slots.append((0, 0))
            else:
                slots.append((1, word))
                self.channels[lsd.unpack_channel(word).index] = word
        self.lines.append(f"F {kind0} {addr0:02x} {data0:064x} "
                          f"{slots[0][0]} {slots[0][1]:064x} {slots[1][0]} {slots[1][1]:064x} "
                          f"{expected:052x}")

    def filler_channel(self):
        if self.pending_channels:
            return self.pending_channels.pop(0)
        if self.rng.random() < 0.5:
            return self.random_channel_word(self.rng.choice(self.indices))
        return None

    def idle_frames(self, count):
        for _ in range(count):
            # An idle vector slot sometimes carries a write with select 3, which
            # the engine ignores
            slot0 = None
            if self.rng.random() < 0.2:
                slot0 = (SEL_IGNORED, self.rng.randrange(64), self.rng.getrandbits(256))
            self.frame(slot0, self.filler_channel(), self.filler_channel())

    def vector(self, gap, fresh=True, r1=None, **case_args):
        """One vector after gap - 1 idle frames; fresh writes its own channel first."""
        index = self.rng.choice(self.indices)
        case = self.next_case(index, **case_args)
        if fresh or self.channels[index] is None:
            self.pending_channels = [w for w in self.pending_channels
                                     if lsd.unpack_channel(w).index != index]
            self.idle_frames(max(gap - 2, 0))
            self.frame(None, case.channel_word, self.filler_channel())
        else:
            self.idle_frames(max(gap - 1, 0))

        # The channel slots right after the vector rewrite its index, and the
        # vector must still use the word written before it
        if r1 is None:
            r1 = self.rng.random() < 0.5
        channel1 = channel2 = None
        if r1:
            channel1 = self.random_channel_word(index)
            channel2 = self.random_channel_word(index)
            self.pending_channels.insert(0, self.random_channel_word(index))
            self.r1_cases += 1
        else:
            channel1 = self.filler_channel()
            channel2 = self.filler_channel()
        self.frame((SEL_VECTOR, self.address, case.vector_word), channel1, channel2)
        self.address = (self.address + 1) % lsd.VECTOR_ADDRESSES

    def configure(self, budget, scale):
        self.lines.append("W")
        self.budget = budget
        self.scale = scale
        junk = self.rng.getrandbits(256) & ~((1 << 6) - 1) & ~(((1 << 5) - 1) << 8)
        word = junk | budget | (scale << 8)
        self.frame((SEL_CONFIG, self.rng.randrange(64), word))
        self.lines.append(f"K {budget:02x} {scale:02x}")

    def read_delay(self, latency):
        self.lines.append("W")
        self.lines.append(f"D {latency - READ_OFFSET:x}")

    def reset(self, cycles):
        self.lines.append(f"R {cycles:x}")
        self.reset_state()
        self.budget = lsd.BUDGET_DEFAULT
        self.scale = lsd.SCALE_DEFAULT
        self.lines.append(f"K {self.budget:02x} {self.scale:02x}")


# ----------------------------------------------------------------------
# Scenario
# ----------------------------------------------------------------------

def scenario(traffic, vectors):
    rng = traffic.rng

    # Defaults at the highest rate and the shortest latency, wrapping the
    # vector addresses
    traffic.lines.append(f"K {lsd.BUDGET_DEFAULT:02x} {lsd.SCALE_DEFAULT:02x}")
    traffic.read_delay(lsd.LATENCY_MIN)
    for n in range(max(vectors, lsd.VECTOR_ADDRESSES + 6)):
        traffic.vector(FRAMES_PER_VECTOR, fresh=(n % 5 != 4))

    # Noise-dominated, noise-free and strongly biased inputs
    for snr, prior_mean in ((-5.0, 0.0), (60.0, 0.0), (30.0, 40.0), (8.0, 40.0)):
        traffic.vector(FRAMES_PER_VECTOR, snr=snr, prior_mean=prior_mean)

    # Budgets and scalings with latencies of every phase
    for budget, scale, latency in ((8, 1, 171), (13, 5, 172), (32, 11, 173),
                                   (21, 16, 200), (8, 16, 320), (32, 1, 250)):
        traffic.configure(budget, scale)
        traffic.read_delay(latency)
        for _ in range(vectors // 4):
            traffic.vector(FRAMES_PER_VECTOR + rng.randrange(4))

    # At the highest rate, one of these latencies places the crossbar read of
    # every vector on the result write of the next one, for any result write
    # from 135 to 162 cycles after the vector write
    traffic.configure(lsd.BUDGET_DEFAULT, lsd.SCALE_DEFAULT)
    for latency in range(176, 204):
        traffic.read_delay(latency)
        for _ in range(4):
            traffic.vector(FRAMES_PER_VECTOR)

    # Reset in mid-traffic after a non-default configuration
    traffic.configure(20, 3)
    traffic.read_delay(190)
    for _ in range(6):
        traffic.vector(FRAMES_PER_VECTOR)
    traffic.idle_frames(9)
    traffic.reset(3)

    # Defaults after the reset
    traffic.read_delay(lsd.LATENCY_MIN + 2)
    for _ in range(vectors // 2):
        traffic.vector(FRAMES_PER_VECTOR + rng.randrange(3))

    traffic.lines.append("W")
    traffic.lines.append("E")


# ----------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Write bank port traffic for the engine testbench.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--vectors", type=int, default=24)
    parser.add_argument("--list-size", type=int, default=lsd.LIST_SIZE)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one bit of one expected word, to show that the check fails")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    traffic = Traffic(args.seed, args.corrupt, args.list_size)
    scenario(traffic, args.vectors)

    with open(args.out, "w") as out:
        out.write(f"# generated by tests/engine/gen_engine_cases.py --seed {args.seed} "
                  f"--vectors {args.vectors} --list-size {args.list_size}"
                  f"{' --corrupt' if args.corrupt else ''}\n")
        out.write("\n".join(traffic.lines) + "\n")
    print(f"gen_engine_cases: {traffic.vectors} vectors, {traffic.r1_cases} channel rewrites "
          f"after a vector, {len(traffic.lines)} lines to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
