import numpy as np

POINTS = 32


def as_int(values):
    return np.asarray(values, dtype=np.int64)


def wrap(values, bits):
    values = as_int(values)
    span = np.int64(1) << bits
    half = np.int64(1) << (bits - 1)
    return ((values + half) & (span - 1)) - half


def fits(values, bits):
    values = as_int(values)
    half = np.int64(1) << (bits - 1)
    return (values >= -half) & (values < half)


def round_shift(values, shift):
    values = as_int(values)
    if shift > 0:
        return (values + (np.int64(1) << (shift - 1))) >> shift
    return values << (-shift)


def halve(values):
    values = as_int(values)
    return (values >> 1) | (values & 1)


def bit_length(value):
    return int(value).bit_length()


def ceil_log2(count):
    return bit_length(max(int(count), 1) - 1)


def magnitude_code(values):
    values = as_int(values)
    return values ^ (values >> 63)


def norm_shift(re, im, target):
    code = np.bitwise_or.reduce(magnitude_code(np.concatenate([np.ravel(re), np.ravel(im)])))
    return max(0, target - bit_length(code))


def bit_reverse(index, bits=5):
    result = 0
    for position in range(bits):
        result |= ((index >> position) & 1) << (bits - 1 - position)
    return result


BIT_REVERSED = np.array([bit_reverse(p) for p in range(POINTS)], dtype=np.int64)


def twiddle_exponent(position):
    digit = position & 3
    group = bit_reverse(position >> 2, 3)
    return digit * group


def twiddle_constant(exponent, bits):
    angle = 2.0 * np.pi * exponent / POINTS
    cosine = int(np.floor(np.cos(angle) * 32768.0 + 0.5))
    sine = int(np.floor(-np.sin(angle) * 32768.0 + 0.5))
    return table_round(cosine, 16 - bits), table_round(sine, 16 - bits)


def table_round(value, shift):
    # ties away from zero keep the table symmetric, so w8 needs one constant
    magnitude = int(round_shift(abs(value), shift))
    return -magnitude if value < 0 else magnitude


def twiddle_table(bits):
    table = []
    for position in range(POINTS):
        exponent = twiddle_exponent(position)
        table.append((exponent,) + twiddle_constant(exponent, bits))
    return table


def rotate(re, im, cosine, sine, bits):
    out_re = round_shift(re * cosine - im * sine, bits - 1)
    out_im = round_shift(re * sine + im * cosine, bits - 1)
    return out_re, out_im


def butterfly(data_re, data_im, flags, span, rotate_mask, width, halving):
    shape = data_re.shape
    blocks = POINTS // (2 * span)
    re = data_re.reshape(shape[0], blocks, 2, span)
    im = data_im.reshape(shape[0], blocks, 2, span)
    fl = flags.reshape(shape[0], blocks, 2, span)
    a_re, a_im = re[:, :, 0, :], im[:, :, 0, :]
    b_re, b_im = re[:, :, 1, :], im[:, :, 1, :]

    # b times -j where the mask is set
    turn = rotate_mask.reshape(blocks, 2, span)[:, 1, :]
    r_re = np.where(turn, b_im, b_re)
    r_im = np.where(turn, -b_re, b_im)

    top_re = a_re + r_re
    top_im = a_im + r_im
    bottom_re = a_re - r_re
    bottom_im = a_im - r_im
    joined = fl[:, :, 0, :] | fl[:, :, 1, :]
    out = []
    for part_re, part_im in ((top_re, top_im), (bottom_re, bottom_im)):
        if halving:
            out.append((halve(part_re), halve(part_im), joined))
        else:
            wrapped = ~(fits(part_re, width) & fits(part_im, width))
            out.append((wrap(part_re, width), wrap(part_im, width), joined | wrapped))
    new_re = np.stack([out[0][0], out[1][0]], axis=2).reshape(shape)
    new_im = np.stack([out[0][1], out[1][1]], axis=2).reshape(shape)
    new_flags = np.stack([out[0][2], out[1][2]], axis=2).reshape(shape)
    return new_re, new_im, new_flags


def multiply_stage(data_re, data_im, flags, positions, constants, width, bits):
    data_re = data_re.copy()
    data_im = data_im.copy()
    flags = flags.copy()
    for position in positions:
        cosine, sine = constants[position]
        re, im = rotate(data_re[:, position], data_im[:, position], cosine, sine, bits)
        wrapped = ~(fits(re, width) & fits(im, width))
        data_re[:, position] = wrap(re, width)
        data_im[:, position] = wrap(im, width)
        flags[:, position] |= wrapped
    return data_re, data_im, flags


POSITION = np.arange(POINTS)
STAGE2_TURN = ((POSITION >> 3) & 1).astype(bool) & ((POSITION >> 4) & 1).astype(bool)
STAGE3_TURN = ((POSITION >> 2) & 1).astype(bool) & ((POSITION >> 3) & 1).astype(bool)
STAGE5_TURN = (POSITION & 1).astype(bool) & ((POSITION >> 1) & 1).astype(bool)
NO_TURN = np.zeros(POINTS, dtype=bool)
W8_POSITIONS = [p for p in range(POINTS) if (p >> 2) & 1 and (p >> 4) & 1]


def fft_pass(in_re, in_im, width, inverse=False, halving=True, shift=0):
    bits = width
    re = as_int(in_re).reshape(-1, POINTS)
    im = as_int(in_im).reshape(-1, POINTS)
    if inverse:
        re, im = im, re

    # input normalization
    re = re << shift
    im = im << shift
    flags = ~(fits(re, width) & fits(im, width))
    re = wrap(re, width)
    im = wrap(im, width)

    re, im, flags = butterfly(re, im, flags, 16, NO_TURN, width, halving)
    re, im, flags = butterfly(re, im, flags, 8, STAGE2_TURN, width, halving)

    # w8 rotation
    w8 = twiddle_constant(4, bits)
    re, im, flags = multiply_stage(re, im, flags, W8_POSITIONS, {p: w8 for p in W8_POSITIONS}, width, bits)

    re, im, flags = butterfly(re, im, flags, 4, STAGE3_TURN, width, halving)

    # general twiddle, bypassed at exponent zero
    table = twiddle_table(bits)
    positions = [p for p in range(POINTS) if table[p][0] != 0]
    constants = {p: table[p][1:] for p in positions}
    re, im, flags = multiply_stage(re, im, flags, positions, constants, width, bits)

    re, im, flags = butterfly(re, im, flags, 2, NO_TURN, width, halving)
    re, im, flags = butterfly(re, im, flags, 1, STAGE5_TURN, width, halving)

    if inverse:
        re, im = im, re
    transforms = re.shape[0]
    bins = np.tile(BIT_REVERSED, transforms)
    return re.reshape(-1), im.reshape(-1), bins, flags.reshape(-1)
