import math

SIDE = 16
LIST_LENGTH = 4
FRACTION_STEPS = 64
FLOOR_NONE = 1 << 16
LOG_BITS = 10
LOG_INDEX = 8

# log2(1 + m/256) at the middle of each mantissa interval, in 1/1024
LOG_TABLE = [round((1 << LOG_BITS) * math.log2(1 + (m + 0.5) / (1 << LOG_INDEX)))
             for m in range(1 << LOG_INDEX)]

KIND_TILE = 0x1
KIND_REGION = 0x2
KIND_PEAK = 0x3


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def energy_threshold(e_exponent, floor):
    # E * 2**eE > floor is the same as E > threshold for an integer E
    if e_exponent >= 0:
        threshold = floor >> e_exponent
    else:
        threshold = floor << -e_exponent
    return min(threshold, FLOOR_NONE)


def is_scored(c, energy, threshold):
    return c > 0 and energy > threshold


def log_value(value):
    # integer part from the leading one, fraction from the next eight bits
    value = int(value)
    exponent = value.bit_length() - 1
    index = ((value << (15 - exponent)) >> (15 - LOG_INDEX)) & ((1 << LOG_INDEX) - 1)
    return (exponent << LOG_BITS) + LOG_TABLE[index]


def score_key(c, energy):
    return 2 * log_value(c) - log_value(energy)


def rank_value(c, energy, ec, e_exponent):
    return score_key(c, energy) + ((2 * ec - e_exponent) << LOG_BITS)


def fraction(minus, centre, plus):
    numerator = plus - minus
    denominator = 2 * centre - minus - plus
    if denominator <= 0:
        return 0
    steps = (2 * FRACTION_STEPS * abs(numerator)) // denominator
    magnitude = min((steps + 1) >> 1, FRACTION_STEPS)
    return -magnitude if numerator < 0 else magnitude


def empty_result(overflow, empty):
    return {
        "overflow": int(overflow), "no_fit_y": 0, "no_fit_x": 0, "empty": int(empty),
        "dy": 0, "dx": 0, "fy": 0, "fx": 0, "c": 0, "E": 0, "ec": 0, "eE": 0,
    }


def axis_fraction(c, energy, threshold, best, step):
    dy, dx = best
    points = [(dy - step[0], dx - step[1]), (dy + step[0], dx + step[1])]
    for y, x in points:
        if not (0 <= y < SIDE and 0 <= x < SIDE):
            return 0, 1
        if not is_scored(c[y][x], energy[y][x], threshold):
            return 0, 1
    scores = [score_key(c[y][x], energy[y][x]) for y, x in points]
    centre = score_key(c[dy][dx], energy[dy][dx])
    return fraction(scores[0], centre, scores[1]), 0


def pick_tile(c, energy, ec, e_exponent, overflow, floor):
    threshold = energy_threshold(e_exponent, floor)
    best = None
    for dy in range(SIDE):
        for dx in range(SIDE):
            if not is_scored(c[dy][dx], energy[dy][dx], threshold):
                continue
            key = score_key(c[dy][dx], energy[dy][dx])
            if best is None or key > best[4]:
                best = (dy, dx, c[dy][dx], energy[dy][dx], key)
    if overflow or best is None:
        return empty_result(overflow, best is None)

    dy, dx = best[:2]
    fy, no_fit_y = axis_fraction(c, energy, threshold, (dy, dx), (1, 0))
    fx, no_fit_x = axis_fraction(c, energy, threshold, (dy, dx), (0, 1))
    return {
        "overflow": 0, "no_fit_y": no_fit_y, "no_fit_x": no_fit_x, "empty": 0,
        "dy": dy, "dx": dx, "fy": fy, "fx": fx,
        "c": best[2], "E": best[3], "ec": ec, "eE": e_exponent,
    }


def ranks_above(new, old):
    return (rank_value(new["c"], new["E"], new["ec"], new["eE"])
            > rank_value(old["c"], old["E"], old["ec"], old["eE"]))


def region_update(peaks, result, tile_x, tile_y):
    if result["empty"] or result["overflow"]:
        return list(peaks)
    entry = dict(result, tile_x=tile_x, tile_y=tile_y)
    position = len(peaks)
    while position > 0 and ranks_above(entry, peaks[position - 1]):
        position -= 1
    updated = list(peaks[:position]) + [entry] + list(peaks[position:])
    return updated[:LIST_LENGTH]


def tile_beats(result, tile_x, tile_y, region, kind):
    first = kind << 60
    first |= result["overflow"] << 59
    first |= result["no_fit_y"] << 58
    first |= result["no_fit_x"] << 57
    first |= result["empty"] << 56
    first |= (tile_y & 0x1F) << 45
    first |= (tile_x & 0x1F) << 40
    first |= (region & 0xFF) << 32
    first |= (result["dy"] & 0xF) << 28
    first |= (result["dx"] & 0xF) << 24
    first |= (result["fy"] & 0xFF) << 16
    first |= (result["fx"] & 0xFF) << 8

    second = kind << 60
    second |= (result["c"] & 0xFFFF) << 32
    second |= (result["E"] & 0xFFFF) << 16
    second |= (result["ec"] & 0xFF) << 8
    second |= result["eE"] & 0xFF
    return [first, second]


def pack_tile_record(result, tile_x, tile_y, region):
    return tile_beats(result, tile_x, tile_y, region, KIND_TILE)


def pack_region_record(peaks, region, tiles):
    header = KIND_REGION << 60
    header |= len(peaks) << 56
    header |= (region & 0xFF) << 32
    header |= tiles & 0xFFFF
    beats_out = [header]
    for index in range(LIST_LENGTH):
        if index < len(peaks):
            peak = peaks[index]
            beats_out += tile_beats(peak, peak["tile_x"], peak["tile_y"], region, KIND_PEAK)
        else:
            beats_out += [KIND_PEAK << 60, KIND_PEAK << 60]
    return beats_out
