import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from fncc_model import fft_pass, run_tile, template_state


def tile_passes(width, rng):
    pixels = np.clip(np.round(rng.normal(128, 20, (32, 32))), 0, 255).astype(np.int64)
    pixels[:, :12] //= 6
    cut = pixels[3:19, 7:23]
    template = np.round(cut - cut.mean()).astype(np.int64)
    mask = rng.random((16, 16)) < 0.9
    state = template_state(template, mask, 1, width)
    result = run_tile(pixels, state)
    passes = []
    for record in state.passes + result.passes:
        passes.append((record.name, record.inverse, record.halving, record.shift,
                       record.in_re, record.in_im))
    return passes


def stress_passes(width, rng):
    half = 1 << (width - 1)
    passes = []

    # without halving, a few transforms grow out of the word
    re = rng.integers(-half >> 6, half >> 6, 1024)
    im = rng.integers(-half >> 6, half >> 6, 1024)
    for transform in rng.choice(32, 6, replace=False):
        re[transform * 32 + rng.choice(32, 4, replace=False)] = half - 1
    passes.append(("wrap_no_halving", True, False, 0, re, im))

    # a shift that pushes a few points out of the word
    re = rng.integers(-half >> 6, half >> 6, 512)
    im = rng.integers(-half >> 6, half >> 6, 512)
    loud = rng.integers(0, 512, 3)
    im[loud] = rng.integers(-half >> 2, half >> 2, 3)
    passes.append(("wrap_input_shift", False, True, 5, re, im))

    # extreme values with halving
    re = rng.choice([-half, half - 1], 512)
    im = rng.choice([-half, half - 1], 512)
    passes.append(("extreme_halving", False, True, 0, re, im))
    return passes


def gap_schedule(count, rng, style):
    if style == "none":
        return np.zeros(count, dtype=np.int64)
    gaps = np.zeros(count, dtype=np.int64)
    chosen = rng.random(count) < 0.2
    gaps[chosen] = rng.integers(1, 4, chosen.sum())
    return gaps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", type=int, default=-1)
    args = parser.parse_args()

    width = args.width
    rng = np.random.default_rng(args.seed + 1000 * width)
    passes = tile_passes(width, rng) + stress_passes(width, rng)

    # gap before each pass: back to back, inside the drain, after the drain
    pass_gaps = [0, 0, 3, 17, 200, 1, 0, 9, 30, 0, 5]
    inside_styles = ["none", "random", "random", "none", "random", "none", "random", "none",
                     "random", "none", "random"]

    mask = (1 << 16) - 1
    stimulus = []
    expected = []
    for index, (name, inverse, halving, shift, re, im) in enumerate(passes):
        gaps = gap_schedule(len(re), rng, inside_styles[index % len(inside_styles)])
        gaps[0] = pass_gaps[index % len(pass_gaps)]
        for point in range(len(re)):
            flags = (int(point == 0) << 3) | (int(point == len(re) - 1) << 2)
            flags |= (int(inverse) << 1) | int(halving)
            word = (int(gaps[point]) << 44) | (flags << 36) | (shift << 32)
            word |= ((int(re[point]) & mask) << 16) | (int(im[point]) & mask)
            stimulus.append(word)
        out_re, out_im, out_bin, overflow = fft_pass(re, im, width, inverse, halving, shift)
        for point in range(len(out_re)):
            flags = (int(point == 0) << 2) | (int(point == len(out_re) - 1) << 1)
            flags |= int(overflow[point])
            word = (flags << 37) | (int(out_bin[point]) << 32)
            word |= ((int(out_re[point]) & mask) << 16) | (int(out_im[point]) & mask)
            expected.append(word)
        print("%-28s points %4d inverse %d halving %d shift %2d wrapped %d" % (
            name, len(re), inverse, halving, shift, int(overflow.sum())))

    if args.corrupt >= 0:
        expected[args.corrupt] ^= 1

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stimulus.hex"), "w") as handle:
        handle.write("".join("%016x\n" % word for word in stimulus))
    with open(os.path.join(args.out, "expected.hex"), "w") as handle:
        handle.write("".join("%016x\n" % word for word in expected))
    with open(os.path.join(args.out, "counts.vh"), "w") as handle:
        handle.write("localparam STIMULUS_COUNT = %d;\n" % len(stimulus))
        handle.write("localparam EXPECTED_COUNT = %d;\n" % len(expected))


if __name__ == "__main__":
    main()
