from dataclasses import dataclass, field

import numpy as np

from .arith import (POINTS, as_int, ceil_log2, fft_pass, fits, halve, norm_shift,
                    round_shift, wrap)

NEW = 16
STORE_BITS = 16
MASK_LEVEL = 4


@dataclass
class PassRecord:
    name: str
    inverse: bool
    halving: bool
    shift: int
    in_re: np.ndarray
    in_im: np.ndarray
    out_re: np.ndarray
    out_im: np.ndarray
    out_bin: np.ndarray
    out_overflow: np.ndarray
    exp_in: int
    exp_out: int


@dataclass
class TemplateState:
    width: int
    count: int
    conj_t_re: np.ndarray
    conj_t_im: np.ndarray
    conj_m_re: np.ndarray
    conj_m_im: np.ndarray
    shift_t: int
    exp_t: int
    exp_m: int
    passes: list = field(default_factory=list)


@dataclass
class TileResult:
    c: np.ndarray
    energy: np.ndarray
    ec: int
    ee: int
    overflow: bool
    spectrum_re: np.ndarray
    spectrum_im: np.ndarray
    shift_z: int
    mask_product_shift: int
    template_product_shift: int
    passes: list = field(default_factory=list)
    product_overflow: bool = False


def run_pass(name, in_re, in_im, width, inverse, halving, shift, exp_in):
    out_re, out_im, out_bin, flags = fft_pass(in_re, in_im, width, inverse, halving, shift)
    exp_out = exp_in - shift + (5 if halving else 0)
    return PassRecord(name, inverse, halving, shift, as_int(in_re), as_int(in_im),
                      out_re, out_im, out_bin, flags, exp_in, exp_out)


def tile_loader(pixels, width):
    q = as_int(pixels).reshape(POINTS, POINTS) - 128
    re = q << (width - 9)
    im = round_shift(q * q, 16 - width)
    return re.reshape(-1), im.reshape(-1)


def template_loader(template, mask, width, mask_min):
    mask = np.asarray(mask, dtype=bool).reshape(NEW, NEW)
    count = int(mask.sum())
    if count < mask_min:
        return None
    value = np.where(mask, as_int(template).reshape(NEW, NEW), 0)
    re = np.zeros((POINTS, POINTS), dtype=np.int64)
    im = np.zeros((POINTS, POINTS), dtype=np.int64)
    re[:NEW, :NEW] = value << (width - 10)
    im[:NEW, :NEW] = mask.astype(np.int64) << (width - 10 + MASK_LEVEL)
    return re.reshape(-1), im.reshape(-1), count


def transpose(record, transforms=POINTS):
    # row pass output to column pass input, transform j reads address 32*i + j
    rows = record.out_re.size // POINTS
    buffer_re = np.zeros(rows * POINTS, dtype=np.int64)
    buffer_im = np.zeros(rows * POINTS, dtype=np.int64)
    address = np.repeat(np.arange(rows), POINTS) * POINTS + record.out_bin
    buffer_re[address] = record.out_re
    buffer_im[address] = record.out_im
    buffer_re = buffer_re.reshape(rows, POINTS)
    buffer_im = buffer_im.reshape(rows, POINTS)
    return (buffer_re[:, :transforms].T.reshape(-1), buffer_im[:, :transforms].T.reshape(-1))


def to_array(record):
    # column pass output: transform number is the column, bin the row
    transforms = record.out_re.size // POINTS
    out_re = np.zeros((POINTS, transforms), dtype=np.int64)
    out_im = np.zeros((POINTS, transforms), dtype=np.int64)
    column = np.repeat(np.arange(transforms), POINTS)
    out_re[record.out_bin, column] = record.out_re
    out_im[record.out_bin, column] = record.out_im
    return out_re, out_im


def column_stream(array_re, array_im):
    return array_re.T.reshape(-1), array_im.T.reshape(-1)


def forward_2d(name, re, im, width, exp_in):
    row = run_pass(name + "_row_forward", re, im, width, False, True, 0, exp_in)
    shift = norm_shift(row.out_re, row.out_im, width - 2)
    col_re, col_im = transpose(row)
    col = run_pass(name + "_column_forward", col_re, col_im, width, False, True, shift, row.exp_out)
    return row, col


def template_splitter(z_re, z_im, width):
    index = (-np.arange(POINTS)) % POINTS
    y_re = z_re[np.ix_(index, index)]
    y_im = z_im[np.ix_(index, index)]
    scale = max(0, width + 1 - STORE_BITS)

    def store(values):
        values = as_int(values)
        for _ in range(scale):
            values = halve(values)
        return values

    conj_t_re = store(z_re + y_re)
    conj_t_im = store(y_im - z_im)

    # the template mean leaks the tile mean into c, so drop it
    conj_t_re[0, 0] = 0
    conj_t_im[0, 0] = 0
    conj_m_re = store(z_im + y_im)
    conj_m_im = store(z_re - y_re)
    return conj_t_re, conj_t_im, conj_m_re, conj_m_im, scale


def template_state(template, mask, mask_min, width):
    loaded = template_loader(template, mask, width, mask_min)
    if loaded is None:
        return None
    re, im, count = loaded
    row, col = forward_2d("template", re, im, width, 10 - width)
    z_re, z_im = to_array(col)
    conj_t_re, conj_t_im, conj_m_re, conj_m_im, scale = template_splitter(z_re, z_im, width)
    shift_t = norm_shift(conj_t_re, conj_t_im, STORE_BITS - 2)
    exp_t = col.exp_out + scale - 1
    exp_m = exp_t - MASK_LEVEL
    return TemplateState(width, count, conj_t_re, conj_t_im, conj_m_re, conj_m_im,
                         shift_t, exp_t, exp_m, [row, col])


def spectrum_multiplier(z_re, z_im, x_re, x_im, shift, width):
    re = round_shift(as_int(z_re) * x_re - as_int(z_im) * x_im, shift)
    im = round_shift(as_int(z_re) * x_im + as_int(z_im) * x_re, shift)
    wrapped = ~(fits(re, width) & fits(im, width))
    return wrap(re, width), wrap(im, width), wrapped


def mask_product_shift(state, exp_z):
    return ceil_log2(state.count) + 19 - state.width - exp_z - state.exp_m


def template_product_shift(state, shift_z):
    return STORE_BITS - 1 - shift_z - state.shift_t


def normalizer_energy(s1, s2, count, width):
    weight = width - 2 - ceil_log2(count)
    full = ((count * as_int(s2)) << weight) - as_int(s1) * as_int(s1)
    energy = round_shift(full, 2 * width - 20)
    return np.clip(energy, 0, (1 << 16) - 1)


def run_tile(pixels, state, mask_halving=False):
    width = state.width
    passes = []

    # forward transform
    re, im = tile_loader(pixels, width)
    row, col = forward_2d("tile", re, im, width, 9 - width)
    passes += [row, col]
    z_re, z_im = to_array(col)
    exp_z = col.exp_out
    ac = np.ones(z_re.shape, dtype=bool)
    ac[0, 0] = False
    shift_z = norm_shift(z_re[ac], z_im[ac], width - 2)
    stream_z_re, stream_z_im = column_stream(z_re, z_im)

    # mask passes
    b_mask = mask_product_shift(state, exp_z)
    if mask_halving:
        b_mask = STORE_BITS - 1 - norm_shift(state.conj_m_re, state.conj_m_im, STORE_BITS - 2)
    m_re, m_im = column_stream(state.conj_m_re, state.conj_m_im)
    p_re, p_im, p_wrap_m = spectrum_multiplier(stream_z_re, stream_z_im, m_re, m_im, b_mask, width)
    exp_p = exp_z + state.exp_m + b_mask
    row_m = run_pass("mask_row_inverse", p_re, p_im, width, True, mask_halving, 0, exp_p)
    col_shift = norm_shift(row_m.out_re, row_m.out_im, width - 2) if mask_halving else 0
    col_re, col_im = transpose(row_m, NEW)
    col_m = run_pass("mask_column_inverse", col_re, col_im, width, True, mask_halving, col_shift,
                     row_m.exp_out)
    passes += [row_m, col_m]
    o_re, o_im = to_array(col_m)
    s1 = o_re[:NEW, :NEW].T
    s2 = o_im[:NEW, :NEW].T
    exp_local = col_m.exp_out - 10

    # template passes
    b_template = template_product_shift(state, shift_z)
    t_re, t_im = column_stream(state.conj_t_re, state.conj_t_im)
    p_re, p_im, p_wrap_t = spectrum_multiplier(stream_z_re, stream_z_im, t_re, t_im, b_template, width)
    exp_p = exp_z + state.exp_t + b_template
    row_t = run_pass("template_row_inverse", p_re, p_im, width, True, True, 0, exp_p)
    col_shift = norm_shift(row_t.out_re, row_t.out_im, width - 2)
    col_re, col_im = transpose(row_t, NEW)
    col_t = run_pass("template_column_inverse", col_re, col_im, width, True, True, col_shift,
                     row_t.exp_out)
    passes += [row_t, col_t]
    o_re, _ = to_array(col_t)
    c = o_re[:NEW, :NEW].T.copy()
    ec = col_t.exp_out - 10

    # energy
    if mask_halving:
        s1f = s1.astype(float) * 2.0 ** exp_local
        s2f = s2.astype(float) * 2.0 ** (exp_local + 7)
        ee = 2 * ceil_log2(state.count) - 2
        energy = np.clip(np.floor((state.count * s2f - s1f * s1f) / 2.0 ** ee + 0.5), 0, 65535)
        energy = energy.astype(np.int64)
    else:
        energy = normalizer_energy(s1, s2, state.count, width)
        ee = 2 * exp_local + 2 * width - 20

    product_overflow = bool(p_wrap_m.any() or p_wrap_t.any())
    overflow = product_overflow or any(bool(p.out_overflow.any()) for p in passes)
    return TileResult(c, energy, ec, ee, overflow, z_re, z_im, shift_z, b_mask, b_template,
                      passes, product_overflow)
