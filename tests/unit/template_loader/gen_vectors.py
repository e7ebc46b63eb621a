import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from fncc_model import template_loader


def templates(rng):
    values = rng.integers(-256, 256, (16, 16))
    yield "random", values, rng.random((16, 16)) < 0.7, 32, "none"
    yield "full", rng.integers(-256, 256, (16, 16)), np.ones((16, 16), dtype=bool), 256, "random"
    yield "empty", values, np.zeros((16, 16), dtype=bool), 1, "none"
    sparse = np.zeros((16, 16), dtype=bool)
    sparse[5, 3:12] = True
    yield "below", values, sparse, 10, "random"
    yield "extremes", rng.choice([-256, 255], (16, 16)), rng.random((16, 16)) < 0.5, 0, "none"
    yield "framed", values, rng.random((16, 16)) < 0.9, 32, "random"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corrupt", type=int)
    args = parser.parse_args()
    rng = np.random.default_rng(23)
    mask_bits = (1 << args.width) - 1

    beats = []
    points = []
    results = []
    for number, (name, values, mask, mask_min, style) in enumerate(templates(rng)):
        value = np.where(mask, values, 0).reshape(-1)
        flat_mask = mask.reshape(-1)
        for beat in range(128):
            data = 0
            for half in range(2):
                pixel = 2 * beat + half
                word = (int(flat_mask[pixel]) << 15) | (int(values.reshape(-1)[pixel]) & 0x1ff)
                data |= word << (16 * half)
            last = int(beat == 127)
            if name == "framed" and beat == 90:
                last = 1
            pause = 0
            if style == "random" and rng.random() < 0.4:
                pause = int(rng.integers(1, 9))
            beats.append((pause << 33) | (last << 32) | data)
        re, im, count = template_loader(value.reshape(16, 16), mask, args.width, 0)
        for point_re, point_im in zip(re, im):
            points.append(((int(point_re) & mask_bits) << 16) | (int(point_im) & mask_bits))
        refused = template_loader(value.reshape(16, 16), mask, args.width, mask_min) is None
        results.append((int(style == "none") << 19) | (mask_min << 10) | (count << 1) | int(refused))

    if args.corrupt is not None:
        points[args.corrupt % len(points)] ^= 1

    with open(os.path.join(args.out, "beats.hex"), "w") as handle:
        handle.write("\n".join("%011x" % value for value in beats) + "\n")
    with open(os.path.join(args.out, "points.hex"), "w") as handle:
        handle.write("\n".join("%08x" % value for value in points) + "\n")
    with open(os.path.join(args.out, "results.hex"), "w") as handle:
        handle.write("\n".join("%05x" % value for value in results) + "\n")


if __name__ == "__main__":
    main()
