import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from fncc_model import tile_loader


def tiles(rng):
    yield "random", rng.integers(0, 256, (32, 32)), "none"
    yield "flat", np.full((32, 32), 128), "none"
    yield "black", np.zeros((32, 32), dtype=np.int64), "random"
    yield "white", np.full((32, 32), 255), "none"
    yield "ramp", (np.arange(1024).reshape(32, 32) * 7) % 256, "random"
    yield "bright", np.clip(np.round(rng.normal(128, 20, (32, 32))), 0, 255).astype(np.int64), "long"


def gaps(style, rng):
    if style == "none":
        return np.zeros(128, dtype=np.int64)
    if style == "long":
        result = np.zeros(128, dtype=np.int64)
        result[64] = 200
        return result
    result = rng.integers(0, 12, 128)
    result[rng.random(128) < 0.5] = 0
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corrupt", type=int)
    args = parser.parse_args()
    rng = np.random.default_rng(11)

    beats = []
    expected = []
    full_rate = []
    for number, (name, pixels, style) in enumerate(tiles(rng)):
        flat = np.asarray(pixels, dtype=np.int64).reshape(-1)
        pause = gaps(style, rng)
        for beat in range(128):
            data = 0
            for index in range(8):
                data |= int(flat[8 * beat + index]) << (8 * index)
            last = int(beat == 127)

            # tile 2 marks an early last beat and tile 4 drops its last mark
            if number == 2 and beat == 100:
                last = 1
            if number == 4 and beat == 127:
                last = 0
            beats.append((int(pause[beat]) << 65) | (last << 64) | data)
        re, im = tile_loader(flat, args.width)
        mask = (1 << args.width) - 1
        for point_re, point_im in zip(re, im):
            expected.append(((int(point_re) & mask) << 16) | (int(point_im) & mask))
        full_rate.append(int(style == "none"))

    # the tile cut short by a flush, and the tile after it
    for pixels in (rng.integers(0, 256, (32, 32)), rng.integers(0, 256, (32, 32))):
        flat = pixels.reshape(-1)
        for beat in range(128):
            data = 0
            for index in range(8):
                data |= int(flat[8 * beat + index]) << (8 * index)
            beats.append((int(beat == 127) << 64) | data)
    re, im = tile_loader(flat, args.width)
    mask = (1 << args.width) - 1
    for point_re, point_im in zip(re, im):
        expected.append(((int(point_re) & mask) << 16) | (int(point_im) & mask))

    if args.corrupt is not None:
        expected[args.corrupt % len(expected)] ^= 1

    with open(os.path.join(args.out, "beats.hex"), "w") as handle:
        handle.write("\n".join("%019x" % value for value in beats) + "\n")
    with open(os.path.join(args.out, "points.hex"), "w") as handle:
        handle.write("\n".join("%08x" % value for value in expected) + "\n")
    with open(os.path.join(args.out, "full_rate.hex"), "w") as handle:
        handle.write("\n".join("%x" % value for value in full_rate) + "\n")


if __name__ == "__main__":
    main()
