#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# leading_path.py : error and wrong decisions by kept index
# ----------------------------------------------------------------------------

import argparse
import math
import multiprocessing
import statistics

import channel
import demapper
import estimator
import fde_model
import gen_cases

MODULATIONS = {"16qam": demapper.MOD_QAM16, "64qam": demapper.MOD_QAM64}

# Seeds of the drawn frames, apart from the cases' own
DATA_SEED  = 100000
NOISE_SEED = 200000


# ----------------------------------------------------------------------------
# Coefficient delay
# ----------------------------------------------------------------------------

def set_delay(delay):
    """Fold another delay into the reference and move the kept positions with it.

    The training span keeps the model's rule of starting at -(OVL + DLY), so
    the training window of block 0 still holds t[0] to t[N-1].
    """
    channel.DLY = delay
    channel.TRAIN_START = -(channel.OVL + delay)
    estimator.DLY = delay
    estimator.REFERENCE = estimator.reference_table()
    fde_model.DLY = delay
    fde_model.KEPT_OFFSET = -(fde_model.OVL + delay)


# ----------------------------------------------------------------------------
# One frame
# ----------------------------------------------------------------------------

def slice_level(value, mod):
    levels = [level for level, _ in channel.constellation(mod)]
    return min(levels, key=lambda level: abs(value - level))


def noise_reference(sent, received, definition):
    """Power that the SNR is taken against, per complex sample."""
    if definition == "received":
        return channel.mean_power(received)
    if definition == "transmitted":
        return channel.mean_power(sent)
    return 2 * channel.mean_power(received)


def one_frame(job):
    settings, index = job
    set_delay(settings["delay"])
    mod = settings["mod"]
    lane = index % gen_cases.LANES
    if settings["case"] == "static":
        taps = gen_cases.STATIC_TAPS[lane]
        est_noise = gen_cases.STATIC_EST_NOISE[lane]
    else:
        taps = gen_cases.LEADING_TAPS
        est_noise = gen_cases.LEADING_EST_NOISE[lane]
    if settings["est_noise"] is not None:
        est_noise = settings["est_noise"]
    if settings["seed"] is None:
        data_seed = DATA_SEED + index
        noise_seed = NOISE_SEED + index
    else:
        data_seed = settings["seed"] + index
        noise_seed = settings["seed"] + 100 + index

    sent, bits, kinds = channel.transmit_frame(mod, data_seed)
    received = channel.multipath(sent, taps)
    if settings["case"] == "leading":
        reference = noise_reference(sent, received, settings["noise"])
        received = channel.add_noise(received, gen_cases.LEADING_SNR_DB, noise_seed, reference)
    samples = channel.convert(received)
    symbols = fde_model.static_lane(samples, est_noise)
    words = fde_model.llr_words(symbols, mod, gen_cases.LANE_NOISE[lane])

    # Error, wrong LLR signs and wrong symbols by kept index
    power = channel.mean_power([sent[p] for p in range(channel.FRAME) if kinds[p] == channel.KIND_DATA])
    total = [0.0] * channel.NEW
    count = [0] * channel.NEW
    llr_wrong = [0] * channel.NEW
    symbol_wrong = [0] * channel.NEW
    for position in range(channel.FRAME):
        if kinds[position] != channel.KIND_DATA:
            continue
        kept = (position + settings["delay"]) % channel.NEW
        total[kept] += abs(symbols[position] - sent[position]) ** 2 / power
        count[kept] += 1
        llr_wrong[kept] += fde_model.decision_errors([words[position]], [bits[position]], mod)
        decided = complex(slice_level(symbols[position].real, mod), slice_level(symbols[position].imag, mod))
        symbol_wrong[kept] += decided != sent[position]
    return total, count, llr_wrong, symbol_wrong


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

def column(results, field):
    return [sum(result[field][k] for result in results) for k in range(channel.NEW)]


def spread_of(results):
    """Mean error in dB, the worst kept index and its excess over the mean."""
    total = column(results, 0)
    count = column(results, 1)
    kept = [k for k in range(channel.NEW) if count[k]]
    mse = {k: total[k] / count[k] for k in kept}
    overall = 10 * math.log10(sum(mse.values()) / len(kept))
    worst = max(kept, key=lambda k: mse[k])
    return overall, worst, 10 * math.log10(mse[worst]) - overall, mse


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", choices=["leading", "static"], default="leading")
    parser.add_argument("--mod", choices=sorted(MODULATIONS), default="16qam")
    parser.add_argument("--delay", type=int, default=channel.DLY)
    parser.add_argument("--est-noise", type=int)
    parser.add_argument("--noise", choices=["received", "transmitted", "dimension"], default="received")
    parser.add_argument("--frames", type=int, default=1000)
    parser.add_argument("--seed", type=int, help="the case's own seeds (31 leading, 11 static)")
    parser.add_argument("--batch", type=int, default=250)
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()

    settings = {
        "case": arguments.case,
        "mod": MODULATIONS[arguments.mod],
        "delay": arguments.delay,
        "est_noise": arguments.est_noise,
        "noise": arguments.noise,
        "seed": arguments.seed,
    }
    with multiprocessing.Pool(arguments.jobs) as pool:
        results = pool.map(one_frame, [(settings, index) for index in range(arguments.frames)], chunksize=8)

    overall, worst, spread, mse = spread_of(results)
    count = column(results, 1)
    llr_wrong = column(results, 2)
    symbol_wrong = column(results, 3)
    blocks = arguments.frames * (channel.BLOCKS_PER_FRAME - 1)
    est_noise = "as the case" if arguments.est_noise is None else arguments.est_noise
    noise = "no noise" if arguments.case == "static" else f"noise against {arguments.noise}"
    print(f"{arguments.case} {arguments.mod}, delay {arguments.delay}, est_noise {est_noise}, "
          f"{noise}, {arguments.frames} frames ({blocks} data blocks)")
    print("  kept  error dB  symbols  wrong LLR  wrong symbols")
    for k in sorted(mse):
        print(f"  {k:4d}  {10 * math.log10(mse[k]):8.1f}  {count[k]:7d}  {llr_wrong[k]:9d}  {symbol_wrong[k]:13d}")
    print(f"  mean {overall:.2f} dB, worst kept index {worst} at {spread:.2f} dB above it, "
          f"wrong LLR {sum(llr_wrong)}, wrong symbols {sum(symbol_wrong)} of {sum(count)}")

    # Scatter of the figure between disjoint sets of frames
    if arguments.frames >= 2 * arguments.batch:
        figures = [spread_of(results[first:first + arguments.batch])[2]
                   for first in range(0, arguments.frames - arguments.batch + 1, arguments.batch)]
        over = sum(value > 3.0 for value in figures)
        print(f"  excess in {len(figures)} sets of {arguments.batch} frames: min {min(figures):.2f}, "
              f"median {statistics.median(figures):.2f}, max {max(figures):.2f}, over 3 dB in {over}")


if __name__ == "__main__":
    main()
