import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from fncc_model import bit_reverse, norm_shift, run_tile, spectrum_multiplier, template_state


def real_round(width, rng):
    pixels = np.clip(np.round(rng.normal(128, 20, (32, 32))), 0, 255).astype(np.int64)
    pixels[:, :10] //= 5
    cut = pixels[6:22, 9:25]
    mask = rng.random((16, 16)) < 0.85
    template = np.round(cut - cut[mask].mean()).astype(np.int64)
    state = template_state(template, mask, 1, width)
    result = run_tile(pixels, state)
    spectra = (state.conj_t_re, state.conj_t_im, state.conj_m_re, state.conj_m_im)
    return (result.spectrum_re, result.spectrum_im, spectra, True,
            result.mask_product_shift, result.template_product_shift, "none")


def stress_round(width, rng, store_mask, mask_shift, template_shift, gaps):
    half = 1 << (width - 1)
    z_re = rng.integers(-half, half, (32, 32))
    z_im = rng.integers(-half, half, (32, 32))
    z_re[rng.random((32, 32)) < 0.05] = -half
    z_im[rng.random((32, 32)) < 0.05] = half - 1
    spectra = tuple(rng.integers(-32768, 32768, (32, 32)) for _ in range(4))
    for part in spectra:
        part[rng.random((32, 32)) < 0.05] = -32768
    return z_re, z_im, spectra, store_mask, mask_shift, template_shift, gaps


def column_order(array):
    # the column engine gives transform kx with its bins bit-reversed
    return [(bit_reverse(p), array[bit_reverse(p), kx]) for kx in range(32) for p in range(32)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corrupt", type=int)
    args = parser.parse_args()
    width = args.width
    rng = np.random.default_rng(5)
    rounds = [real_round(width, rng),
              stress_round(width, rng, True, 3 - width, width + 17, "none"),
              stress_round(width, rng, True, 0, 1, "random"),
              stress_round(width, rng, True, 15, -4, "none"),
              stress_round(width, rng, False, 0, width + 25, "none"),
              stress_round(width, rng, True, width + 16, 7, "random")]

    mask_bits = (1 << width) - 1
    store = []
    spectra_words = []
    controls = []
    expected = []
    for z_re, z_im, spectra, store_mask, mask_shift, template_shift, gaps in rounds:
        t_re, t_im, m_re, m_im = spectra
        for parity in range(2):
            for address in range(512):
                kx = 2 * (address >> 5) + parity
                ky = address & 31
                word = 0
                for shift, part in ((0, t_re), (16, t_im), (32, m_re), (48, m_im)):
                    word |= (int(part[ky, kx]) & 0xffff) << shift
                spectra_words.append(word)
        for (bin_, re), (_, im) in zip(column_order(z_re), column_order(z_im)):
            pause = int(rng.integers(1, 4)) if gaps == "random" and rng.random() < 0.2 else 0
            store.append((pause << 37) | (bin_ << 32) | ((int(re) & 0xffff) << 16) | (int(im) & 0xffff))
        keep = np.ones((32, 32), dtype=bool)
        keep[0, 0] = False
        norm = norm_shift(z_re[keep], z_im[keep], width - 2)
        controls.append((int(store_mask) << 20) | ((mask_shift & 0xff) << 12) | ((template_shift & 0xff) << 4) | norm)

        z_stream_re = z_re.T.reshape(-1)
        z_stream_im = z_im.T.reshape(-1)
        passes = []
        if store_mask:
            passes.append((m_re, m_im, mask_shift))
        passes.append((t_re, t_im, template_shift))
        for x_re, x_im, shift in passes:
            re, im, wrapped = spectrum_multiplier(z_stream_re, z_stream_im, x_re.T.reshape(-1),
                                                  x_im.T.reshape(-1), min(shift, width + 17), width)
            for point_re, point_im, flag in zip(re, im, wrapped):
                expected.append((int(flag) << 32) | ((int(point_re) & mask_bits) << 16) | (int(point_im) & mask_bits))

    if args.corrupt is not None:
        expected[args.corrupt % len(expected)] ^= 1

    with open(os.path.join(args.out, "store.hex"), "w") as handle:
        handle.write("\n".join("%010x" % value for value in store) + "\n")
    with open(os.path.join(args.out, "spectra.hex"), "w") as handle:
        handle.write("\n".join("%016x" % value for value in spectra_words) + "\n")
    with open(os.path.join(args.out, "controls.hex"), "w") as handle:
        handle.write("\n".join("%06x" % value for value in controls) + "\n")
    with open(os.path.join(args.out, "products.hex"), "w") as handle:
        handle.write("\n".join("%09x" % value for value in expected) + "\n")
    with open(os.path.join(args.out, "counts.txt"), "w") as handle:
        handle.write("%d %d\n" % (len(rounds), len(expected)))


if __name__ == "__main__":
    main()
