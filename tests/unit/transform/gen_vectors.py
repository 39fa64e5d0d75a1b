#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_vectors.py : transform unit test cases from the model
# ----------------------------------------------------------------------------
"""Write the stimulus and expected results of the transform unit test.

For each transform and length the script writes NAME_in.hex, one line per
cycle as {valid, first, data}, and NAME_out.hex, one line per valid result
as {cycle, index, data}.
"""

import argparse
import cmath
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import transform  # noqa: E402

SCRIPT = "tests/unit/transform/gen_vectors.py"
SEED   = 20

# Latency from in_first to out_first, in cycles
LATENCY = {64: 77, 32: 44}

# Block schedule: 1 a block, 0 an empty slot, 'shift' a block off the grid
SCHEDULE = [1, 1, 1, 0, 1, 0, 0, 1, 1, "shift", 1, 1, 0, 1, 1, 1, 1, 1, 0, 0]
SHIFT    = 5


# ----------------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------------

def clip(value, width):
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, value))


def tone(n, amplitude, frequency, phase, width):
    values = []
    for t in range(n):
        z = amplitude * cmath.exp(1j * (phase + 2 * math.pi * frequency * t / n))
        values.append(complex(clip(round(z.real), width), clip(round(z.imag), width)))
    return values


def random_block(rng, n, width):
    high = 1 << (width - 1)
    return [complex(rng.randrange(-high, high), rng.randrange(-high, high)) for _ in range(n)]


def chu(n):
    return [complex(round(256 * math.cos(math.pi * t * t / n)), round(256 * math.sin(math.pi * t * t / n)))
            for t in range(n)]


def forward_blocks(rng, n, count):
    special = [
        [complex(-512, -512)] * n,
        [complex(511, 511)] * n,
        [complex(-512, 511) if t % 2 else complex(511, -512) for t in range(n)],
        tone(n, 723, 3, math.pi / 4, 10),
        tone(n, 723, n - 1, -3 * math.pi / 4, 10),
        [complex(511, -512) if t == 0 else 0 for t in range(n)],
        chu(n),
    ]
    blocks = special + [random_block(rng, n, 10) for _ in range(count - len(special))]
    return blocks[:count]


def inverse_blocks(rng, n, count):
    special = [
        [complex(-32768, -32768)] * n,
        [complex(32767, 32767)] * n,
        tone(n, 46340, 5, math.pi / 4, 16),
        tone(n, 46340, n - 2, -3 * math.pi / 4, 16),
        tone(n, 4000, 7, 0.3, 16),
        transform.fft_forward(chu(n)),
    ]
    blocks = list(special)
    while len(blocks) < count:
        if len(blocks) % 2:
            blocks.append(random_block(rng, n, 16))
        else:
            blocks.append(transform.fft_forward(random_block(rng, n, 10)))
    return blocks[:count]


# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------

def pack(value, width):
    mask = (1 << width) - 1
    return ((int(value.imag) & mask) << width) | (int(value.real) & mask)


def build_stream(rng, n, inverse):
    slots = len(SCHEDULE)
    count = sum(1 for slot in SCHEDULE if slot)
    blocks = inverse_blocks(rng, n, count) if inverse else forward_blocks(rng, n, count)
    width = 16 if inverse else 10
    cycles = (slots + 1) * n + SHIFT + LATENCY[n] + 8
    lines = []
    for _ in range(cycles):
        garbage = complex(rng.randrange(-(1 << (width - 1)), 1 << (width - 1)),
                          rng.randrange(-(1 << (width - 1)), 1 << (width - 1)))
        lines.append([0, 0, pack(garbage, width)])

    starts = []
    offset = 0
    block = 0
    for slot, kind in enumerate(SCHEDULE):
        if kind == "shift":
            offset = SHIFT
        if not kind:
            continue
        start = slot * n + offset
        values = blocks[block]
        stream = transform.stream_order(values) if inverse else values
        for m, value in enumerate(stream):
            lines[start + m] = [1, 1 if m == 0 else 0, pack(value, width)]
        starts.append((start, values, kind == "shift"))
        block += 1
    return lines, starts


def expected_results(n, inverse, starts):
    latency = LATENCY[n]
    bits = transform.log2(n)
    shifts = [start for start, _, moved in starts if moved]
    results = []
    for start, values, _ in starts:
        outputs = transform.fft_inverse(values) if inverse else transform.fft_forward(values)
        stream = outputs if inverse else transform.stream_order(outputs)
        for m, value in enumerate(stream):
            cycle = start + latency + m
            cut = [s for s in shifts if start < s < cycle]
            if cut:
                continue
            index = m if inverse else transform.bit_reverse(m, bits)
            results.append((cycle, index, pack(value, 16)))
    return sorted(results)


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def write_case(folder, name, lines, results):
    header = f"// generated by {SCRIPT}, do not edit\n"
    with open(os.path.join(folder, f"{name}_in.hex"), "w") as stimulus:
        stimulus.write(header)
        for valid, first, data in lines:
            stimulus.write(f"{(valid << 1) | first:01x}{data:08x}\n")
    with open(os.path.join(folder, f"{name}_out.hex"), "w") as expected:
        expected.write(header)
        for cycle, index, data in results:
            expected.write(f"{cycle:04x}{index:02x}{data:08x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases", "transform"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(SEED)
    for n in (64, 32):
        for inverse in (False, True):
            name = f"{'inv' if inverse else 'fwd'}{n}"
            lines, starts = build_stream(rng, n, inverse)
            results = expected_results(n, inverse, starts)
            write_case(args.out, name, lines, results)
            print(f"{name}: {len(lines)} cycles, {len(starts)} blocks, {len(results)} results")


if __name__ == "__main__":
    main()
