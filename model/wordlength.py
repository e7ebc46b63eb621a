#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fncc_model import run_tile, template_state

FLOOR = 0x100


def make_tile(kind, rng):
    bright = rng.normal(128, 20, (32, 32))
    dark = rng.normal(20, 5, (32, 32))
    if kind == "flat":
        values = bright
    elif kind == "dark":
        values = dark
    else:
        values = np.where(np.arange(32) < 16, dark, bright)
    return np.clip(np.round(values), 0, 255).astype(np.int64)


def cut_template(pixels, dy, dx):
    cut = pixels[dy:dy + 16, dx:dx + 16].astype(float)
    template = np.round(cut - cut.mean()).astype(np.int64)

    # take the rounding residue off the largest values so the template sums to zero
    residue = int(template.sum())
    flat = template.reshape(-1)
    order = np.argsort(flat)
    chosen = order[len(order) - residue:] if residue > 0 else order[:-residue]
    flat[chosen] -= int(np.sign(residue))
    return np.clip(template, -256, 255)


def reference(pixels, template):
    windows = np.lib.stride_tricks.sliding_window_view(pixels.astype(float), (16, 16))[:16, :16]
    count = 256.0
    c = np.einsum("yxij,ij->yx", windows, template.astype(float))
    sums = windows.sum(axis=(2, 3))
    squares = (windows * windows).sum(axis=(2, 3))
    energy = count * squares - sums * sums
    return c, energy


def best_offset(c, energy):
    scored = (c > 0) & (energy > FLOOR)
    score = np.where(scored, c * c / np.where(scored, energy, 1.0), -1.0)
    return np.unravel_index(np.argmax(score), score.shape)


def trial(kind, width, rng, mask_halving):
    pixels = make_tile(kind, rng)
    dy, dx = rng.integers(0, 16, 2)
    template = cut_template(pixels, dy, dx)
    state = template_state(template, np.ones((16, 16), dtype=bool), 1, width)
    result = run_tile(pixels, state, mask_halving=mask_halving)

    c = result.c * 2.0 ** result.ec
    energy = result.energy * 2.0 ** result.ee
    c_ref, energy_ref = reference(pixels, template)

    energy_error = (energy - energy_ref) / energy_ref
    c_error = (c - c_ref) / c_ref[dy, dx]
    ranked = best_offset(c, energy) == (dy, dx)
    return (np.sqrt(np.mean(energy_error ** 2)), np.abs(energy_error).max(),
            np.sqrt(np.mean(c_error ** 2)), bool(ranked), bool(result.overflow))


def energy_from_sums(local, count):
    s1 = local.real[:16, :16]
    s2 = 128.0 * local.imag[:16, :16]
    return count * s2 - s1 * s1


def energy_sources(width, rng):
    # the same dark tile with the mask passes in float64, then with the product exact too
    pixels = make_tile("dark", rng)
    dy, dx = rng.integers(0, 16, 2)
    template = cut_template(pixels, dy, dx)
    state = template_state(template, np.ones((16, 16), dtype=bool), 1, width)
    result = run_tile(pixels, state)
    _, energy_ref = reference(pixels, template)

    product = result.passes[2]
    stream = (product.in_re + 1j * product.in_im).reshape(32, 32).T
    float_passes = energy_from_sums(np.fft.ifft2(stream) * 2.0 ** product.exp_in, 256)

    spectrum = (result.spectrum_re + 1j * result.spectrum_im) * 2.0 ** result.passes[1].exp_out
    mask = (state.conj_m_re + 1j * state.conj_m_im) * 2.0 ** state.exp_m
    exact_product = energy_from_sums(np.fft.ifft2(spectrum * mask), 256)

    model = result.energy * 2.0 ** result.ee
    return [np.sqrt(np.mean(((energy - energy_ref) / energy_ref) ** 2))
            for energy in (model, float_passes, exact_product)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trials", type=int, default=20)
    parser.add_argument("--seed", type=int, default=2024)
    args = parser.parse_args()

    rows = []
    for variant, halving in (("full", False), ("halving", True)):
        for kind in ("flat", "dark", "half"):
            for width in (13, 14, 15, 16):
                rng = np.random.default_rng([args.seed, width, len(kind)])
                results = [trial(kind, width, rng, halving) for _ in range(args.trials)]
                energy_rms = np.sqrt(np.mean([r[0] ** 2 for r in results]))
                energy_max = max(r[1] for r in results)
                c_rms = np.sqrt(np.mean([r[2] ** 2 for r in results]))
                ranked = sum(r[3] for r in results)
                overflow = sum(r[4] for r in results)
                rows.append((variant, kind, width, energy_rms, energy_max, c_rms, ranked, overflow))

    header = ("Mask passes", "Tile", "W", "E rms", "E max", "c rms", "Ranked first", "Overflow")
    widths = (11, 5, 2, 8, 8, 8, 12, 8)
    rule = " ".join("=" * w for w in widths)
    print(rule)
    print(" ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    print(rule)
    for variant, kind, width, energy_rms, energy_max, c_rms, ranked, overflow in rows:
        cells = (variant, kind, str(width), "%.3f" % energy_rms, "%.3f" % energy_max,
                 "%.4f" % c_rms, "%d of %d" % (ranked, args.trials), str(overflow))
        print(" ".join(cell.ljust(w) for cell, w in zip(cells, widths)).rstrip())
    print(rule)
    print()

    header = ("W", "Model", "Float passes", "Exact product")
    widths = (2, 8, 12, 13)
    rule = " ".join("=" * w for w in widths)
    print(rule)
    print(" ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    print(rule)
    for width in (13, 14, 15, 16):
        rng = np.random.default_rng([args.seed, width, 0])
        errors = np.array([energy_sources(width, rng) for _ in range(args.trials)])
        rms = np.sqrt(np.mean(errors ** 2, axis=0))
        cells = (str(width),) + tuple("%.3f" % value for value in rms)
        print(" ".join(cell.ljust(w) for cell, w in zip(cells, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
