import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from fncc_model import STORE_BITS, bit_reverse, norm_shift, template_splitter, template_state


def rounds(width, rng):
    values = rng.integers(-200, 200, (16, 16))
    mask = rng.random((16, 16)) < 0.8
    state = template_state(values - int(np.round(values[mask].mean())), mask, 1, width)
    column = state.passes[1]
    z_re = np.zeros((32, 32), dtype=np.int64)
    z_im = np.zeros((32, 32), dtype=np.int64)
    transform = np.repeat(np.arange(32), 32)
    z_re[column.out_bin, transform] = column.out_re
    z_im[column.out_bin, transform] = column.out_im
    yield z_re, z_im

    half = 1 << (width - 1)
    z_re = rng.integers(-half, half, (32, 32))
    z_im = rng.integers(-half, half, (32, 32))
    z_re[rng.random((32, 32)) < 0.1] = -half
    z_im[rng.random((32, 32)) < 0.1] = half - 1
    yield z_re, z_im

    yield rng.integers(-8, 8, (32, 32)), rng.integers(-8, 8, (32, 32))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corrupt", type=int)
    args = parser.parse_args()
    width = args.width
    rng = np.random.default_rng(3)

    store = []
    words = []
    norms = []
    for z_re, z_im in rounds(width, rng):
        for kx in range(32):
            for position in range(32):
                ky = bit_reverse(position)
                store.append((ky << 32) | ((int(z_re[ky, kx]) & 0xffff) << 16) | (int(z_im[ky, kx]) & 0xffff))
        t_re, t_im, m_re, m_im, _ = template_splitter(z_re, z_im, width)
        for parity in range(2):
            for address in range(512):
                kx = 2 * (address >> 5) + parity
                ky = address & 31
                word = 0
                for shift, part in ((0, t_re), (16, t_im), (32, m_re), (48, m_im)):
                    word |= (int(part[ky, kx]) & 0xffff) << shift
                words.append(word)
        norms.append(norm_shift(t_re, t_im, STORE_BITS - 2))

    if args.corrupt is not None:
        words[args.corrupt % len(words)] ^= 1

    with open(os.path.join(args.out, "store.hex"), "w") as handle:
        handle.write("\n".join("%010x" % value for value in store) + "\n")
    with open(os.path.join(args.out, "words.hex"), "w") as handle:
        handle.write("\n".join("%016x" % value for value in words) + "\n")
    with open(os.path.join(args.out, "norms.hex"), "w") as handle:
        handle.write("\n".join("%x" % value for value in norms) + "\n")


if __name__ == "__main__":
    main()
