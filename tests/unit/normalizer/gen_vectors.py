import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from fncc_model import bit_reverse, normalizer_energy, run_tile, template_state


def engine_stream(re, im, rng, gaps):
    # 16 transforms of 32 points in bit-reversed order, as the column engine gives them
    entries = []
    for transform in range(16):
        for position in range(32):
            bin_ = bit_reverse(position)
            pause = int(rng.integers(1, 4)) if gaps and rng.random() < 0.2 else 0
            entries.append((pause, bin_, int(re[transform, bin_]), int(im[transform, bin_])))
    return entries


def real_round(width, rng):
    pixels = np.clip(np.round(rng.normal(128, 20, (32, 32))), 0, 255).astype(np.int64)
    pixels[12:, :] //= 4
    cut = pixels[4:20, 2:18]
    mask = rng.random((16, 16)) < 0.9
    template = np.round(cut - cut[mask].mean()).astype(np.int64)
    state = template_state(template, mask, 1, width)
    result = run_tile(pixels, state)
    streams = []
    for record in (result.passes[3], result.passes[5]):
        re = np.zeros((16, 32), dtype=np.int64)
        im = np.zeros((16, 32), dtype=np.int64)
        transform = np.repeat(np.arange(16), 32)
        re[transform, record.out_bin] = record.out_re
        im[transform, record.out_bin] = record.out_im
        streams.append(engine_stream(re, im, rng, False))
    return state.count, streams[0], streams[1], result.energy, result.c


def stress_round(width, rng, count, gaps):
    half = 1 << (width - 1)
    s1 = rng.integers(-half, half, (16, 32))
    s2 = rng.integers(-half, half, (16, 32))
    s1[rng.random((16, 32)) < 0.05] = -half
    s2[rng.random((16, 32)) < 0.1] = half - 1
    s2[rng.random((16, 32)) < 0.3] //= 64
    c = rng.integers(-half, half, (16, 32))
    energy = normalizer_energy(s1[:, :16], s2[:, :16], count, width)
    return (count, engine_stream(s1, s2, rng, gaps), engine_stream(c, rng.integers(-half, half, (16, 32)), rng, gaps),
            energy, c[:, :16])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corrupt", type=int)
    args = parser.parse_args()
    width = args.width
    rng = np.random.default_rng(17)
    rounds = [real_round(width, rng), stress_round(width, rng, 256, False), stress_round(width, rng, 1, True),
              stress_round(width, rng, 100, True), stress_round(width, rng, 0, False)]

    streams = []
    picks = []
    words = []
    counts = []
    for count, mask_stream, template_stream, energy, c in rounds:
        counts.append(count)
        for pause, bin_, re, im in mask_stream + template_stream:
            streams.append((pause << 37) | (bin_ << 32) | ((re & 0xffff) << 16) | (im & 0xffff))
        for pause, bin_, re, im in template_stream:
            if bin_ < 16:
                dy = len(picks) % 256 // 16
                word = ((int(c[dy, bin_]) & 0xffff) << 16) | int(energy[dy, bin_])
                picks.append((dy << 36) | (bin_ << 32) | word)
        for dy in range(16):
            for dx in range(16):
                words.append(((int(c[dy, dx]) & 0xffff) << 16) | int(energy[dy, dx]))

    if args.corrupt is not None:
        picks[args.corrupt % len(picks)] ^= 1

    with open(os.path.join(args.out, "streams.hex"), "w") as handle:
        handle.write("\n".join("%010x" % value for value in streams) + "\n")
    with open(os.path.join(args.out, "picks.hex"), "w") as handle:
        handle.write("\n".join("%010x" % value for value in picks) + "\n")
    with open(os.path.join(args.out, "words.hex"), "w") as handle:
        handle.write("\n".join("%08x" % value for value in words) + "\n")
    with open(os.path.join(args.out, "counts.hex"), "w") as handle:
        handle.write("\n".join("%03x" % value for value in counts) + "\n")


if __name__ == "__main__":
    main()
