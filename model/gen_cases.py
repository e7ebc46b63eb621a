#!/usr/bin/env python3
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from fncc_model import run_tile, template_state  # noqa: E402
from fncc_model import picker  # noqa: E402

CASES = ROOT / "tests" / "cases"
HEADER = "// made by model/gen_cases.py, do not edit\n"

REGION_RESET = 0x2020
FLOOR_RESET = 0x100
MASK_MIN_RESET = 0x20


def fft_width():
    # the bench runs fncc with its default parameters
    text = (ROOT / "rtl" / "fncc.v").read_text()
    found = re.search(r"parameter\s+FFT_WIDTH\s*=\s*(\d+)", text)
    if not found:
        raise SystemExit("FFT_WIDTH default not found in rtl/fncc.v")
    return int(found.group(1))


def region_word(width, height):
    return (height << 8) | width


def clamp_size(value):
    return min(max(value, 1), 32)


# images

def smooth_terrain(rng, height, width, passes=3, low=20, high=235):
    noise = rng.integers(0, 256, size=(height + 16, width + 16)).astype(np.int64)
    for _ in range(passes):
        total = np.cumsum(np.cumsum(np.pad(noise, ((1, 0), (1, 0))), axis=0), axis=1)
        noise = (total[5:, 5:] - total[:-5, 5:] - total[5:, :-5] + total[:-5, :-5]) // 25
        noise = np.pad(noise, ((2, 2), (2, 2)), mode="edge")
    noise = noise[8:8 + height, 8:8 + width]
    span = max(int(noise.max() - noise.min()), 1)
    scaled = low + (noise - noise.min()) * (high - low) // span
    return scaled.astype(np.uint8)


def flat_bright(rng, height, width):
    return np.clip(np.rint(rng.normal(128.0, 20.0, size=(height, width))), 0, 255).astype(np.uint8)


def image_shape(width, height):
    return 16 * height + 16, 16 * width + 16


def terrain_image(seed, width, height):
    rows, columns = image_shape(width, height)
    return smooth_terrain(np.random.default_rng(seed), rows, columns)


def block_image(rng):
    # 16-pixel column blocks, so that tile k covers blocks k and k+1
    rows = 32
    blocks = [
        np.zeros((rows, 16)),
        np.zeros((rows, 16)),
        np.full((rows, 16), 200),
        np.full((rows, 16), 200),
        rng.integers(2, 13, size=(rows, 16)),
        smooth_terrain(rng, rows, 16, passes=1, low=120, high=250),
        flat_bright(rng, rows, 16),
        flat_bright(rng, rows, 16),
    ]
    return np.concatenate(blocks, axis=1).astype(np.uint8)


# templates

def full_mask():
    return np.ones((16, 16), dtype=bool)


def disc_mask(radius=7.0):
    y, x = np.mgrid[0:16, 0:16]
    return (x - 7.5) ** 2 + (y - 7.5) ** 2 <= radius * radius


def counted_mask(rng, count):
    mask = np.zeros(256, dtype=bool)
    mask[rng.permutation(256)[:count]] = True
    return mask.reshape(16, 16)


def cut_template(rng, image, x0, y0, mask, noise=2.0):
    patch = image[y0:y0 + 16, x0:x0 + 16].astype(float)
    patch = patch + rng.normal(0.0, noise, size=patch.shape)
    values = np.zeros((16, 16), dtype=np.int64)
    if mask.any():
        values[mask] = np.rint(patch[mask] - patch[mask].mean()).astype(np.int64)

        # the pre-processor removes the mean exactly, so spread the rounding residue
        residue = int(values[mask].sum())
        positions = np.flatnonzero(mask.reshape(-1))
        step = -1 if residue > 0 else 1
        for index in range(abs(residue)):
            flat = positions[index % positions.size]
            values.reshape(-1)[flat] += step
    values = np.clip(values, -256, 255)

    # values under a clear mask bit must be ignored, so they carry noise
    junk = rng.integers(-256, 256, size=(16, 16))
    return np.where(mask, values, junk), mask


def template_beats(values, mask):
    words = []
    flat_values = values.reshape(-1)
    flat_mask = mask.reshape(-1)
    for beat in range(128):
        word = 0
        for half in range(2):
            pixel = 2 * beat + half
            part = (int(flat_mask[pixel]) << 15) | (int(flat_values[pixel]) & 0x1FF)
            word |= part << (16 * half)
        words.append(word)
    return words


def image_words(image):
    words = []
    for row in image:
        for start in range(0, row.size, 8):
            word = 0
            for index in range(8):
                word |= int(row[start + index]) << (8 * index)
            words.append(word)
    return words


# scenarios

@dataclass
class Region:
    width: int
    height: int
    image: str
    template: str
    number: int
    floor: int = FLOOR_RESET
    mask_min: int = MASK_MIN_RESET
    region_value: int = None
    refused: bool = False
    records: list = field(default_factory=list)

    def __post_init__(self):
        if self.region_value is None:
            self.region_value = region_word(self.width, self.height)
        assert clamp_size(self.region_value & 0x3F) == self.width
        assert clamp_size((self.region_value >> 8) & 0x3F) == self.height


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.images = {}
        self.templates = {}
        self.regions = []

    def add_image(self, key, image):
        self.images[key] = image

    def add_template(self, key, values, mask):
        self.templates[key] = (values, mask)

    def add(self, region):
        self.regions.append(region)
        return region


def tiles_of(image, region):
    for tile_y in range(region.height):
        for tile_x in range(region.width):
            yield tile_x, tile_y, image[16 * tile_y:16 * tile_y + 32, 16 * tile_x:16 * tile_x + 32]


def region_results(case, region, width):
    values, mask = case.templates[region.template]
    state = template_state(values, mask, region.mask_min, width)
    if state is None:
        return None
    image = case.images[region.image]
    assert image.shape == image_shape(region.width, region.height), (case.name, region.image)
    results = []
    for tile_x, tile_y, pixels in tiles_of(image, region):
        tile = run_tile(pixels, state)
        picked = picker.pick_tile(tile.c, tile.energy, tile.ec, tile.ee, tile.overflow, region.floor)
        picked = {key: int(value) for key, value in picked.items()}
        results.append((tile_x, tile_y, picked))
    return results


def region_records(results, region):
    words = []
    peaks = []
    for tile_x, tile_y, picked in results:
        words += picker.pack_tile_record(picked, tile_x, tile_y, region.number)
        peaks = picker.region_update(peaks, picked, tile_x, tile_y)
    words += picker.pack_region_record(peaks, region.number, len(results))
    return words


def floor_that_changes(case, region, width):
    # a floor equal to the best energy of the first tile drops that offset
    results = region_results(case, region, width)
    for _, _, picked in results:
        if not picked["empty"]:
            if picked["eE"] >= 0:
                return picked["E"] << picked["eE"]
            return -(-picked["E"] >> -picked["eE"])
    raise SystemExit(f"{case.name}: no scored tile to set a floor from")


def floor_below_best(case, region, width):
    # one below the first best offset's energy, so that every floor bit counts
    results = region_results(case, region, width)
    for _, _, picked in results:
        if not picked["empty"]:
            energy = picked["E"] << picked["eE"] if picked["eE"] >= 0 else picked["E"] >> -picked["eE"]
            return energy - 1
    raise SystemExit(f"{case.name}: no scored tile to set a floor from")


def build_workload():
    case = Case("workload", 101)
    case.add_image("a", terrain_image(11, 3, 3))
    case.add_image("b", terrain_image(12, 2, 2))
    case.add_template("a", *cut_template(case.rng, case.images["a"], 23, 9, full_mask()))
    case.add_template("b", *cut_template(case.rng, case.images["b"], 14, 30, disc_mask()))
    case.add(Region(3, 3, "a", "a", 0))
    case.add(Region(2, 2, "b", "b", 1, floor=0x40, mask_min=100))
    return case


def build_backpressure():
    case = Case("backpressure", 202)
    case.add_image("a", terrain_image(21, 4, 2))
    case.add_template("a", *cut_template(case.rng, case.images["a"], 40, 12, full_mask()))
    case.add(Region(4, 2, "a", "a", 0))
    return case


def build_map_gap():
    case = Case("map_gap", 303)
    case.add_image("a", terrain_image(31, 2, 2))
    case.add_image("b", terrain_image(32, 1, 1))
    case.add_template("a", *cut_template(case.rng, case.images["a"], 5, 20, disc_mask(6.5)))
    case.add_template("b", *cut_template(case.rng, case.images["b"], 11, 2, full_mask()))
    case.add(Region(2, 2, "a", "a", 0))
    case.add(Region(1, 1, "b", "b", 1))
    return case


def build_one_tile():
    case = Case("one_tile", 404)
    case.add_image("one", terrain_image(41, 1, 1))
    case.add_image("two", terrain_image(42, 2, 1))
    case.add_image("last", terrain_image(43, 1, 1))
    case.add_template("a", *cut_template(case.rng, case.images["one"], 8, 3, full_mask()))
    case.add_template("b", *cut_template(case.rng, case.images["two"], 27, 11, disc_mask()))
    sparse = counted_mask(case.rng, 31)
    case.add_template("short", *cut_template(case.rng, case.images["last"], 4, 4, sparse))
    exact = counted_mask(case.rng, 32)
    case.add_template("exact", *cut_template(case.rng, case.images["last"], 10, 6, exact))
    case.add(Region(1, 1, "one", "a", 0))
    case.add(Region(2, 1, "two", "b", 1))
    case.add(Region(1, 1, "last", "short", 2, refused=True))
    case.add(Region(1, 1, "last", "exact", 3))
    return case


def build_reset_core():
    case = Case("reset_core", 505)
    case.add_image("one", terrain_image(51, 1, 1))
    case.add_image("two", terrain_image(52, 2, 1))
    case.add_template("a", *cut_template(case.rng, case.images["one"], 12, 7, full_mask()))
    case.add_template("b", *cut_template(case.rng, case.images["two"], 20, 2, disc_mask()))
    layout = [
        (1, "one", "a", 0),
        (1, "one", "b", 0),
        (2, "two", "a", 0),
        (1, "one", "b", 0),
        (1, "one", "a", 0),
        (1, "one", "b", 0),
        (1, "one", "a", 0),
        (2, "two", "a", 0),
        (1, "one", "b", 1),
    ]
    for width, image, template, number in layout:
        case.add(Region(width, 1, image, template, number))
    return case


def build_reset_ctrl(width):
    case = Case("reset_ctrl", 606)
    case.add_image("three", terrain_image(61, 3, 1))
    case.add_image("one", terrain_image(62, 1, 1))
    case.add_template("a", *cut_template(case.rng, case.images["three"], 30, 8, full_mask()))
    case.add_template("short", *cut_template(case.rng, case.images["one"], 3, 3, counted_mask(case.rng, 20)))
    first = Region(3, 1, "three", "a", 0, mask_min=16)
    first.floor = floor_that_changes(case, first, width)
    case.add(first)
    case.add(Region(32, 32, "one", "short", 1, region_value=REGION_RESET, refused=True))
    case.add(Region(1, 1, "one", "a", 2))
    return case


def build_registers(width):
    case = Case("registers", 707)
    case.add_image("row", terrain_image(71, 2, 1))
    case.add_image("column", terrain_image(72, 1, 2))
    case.add_template("a", *cut_template(case.rng, case.images["row"], 17, 5, full_mask()))
    case.add_template("b", *cut_template(case.rng, case.images["column"], 6, 25, disc_mask()))
    case.add_template("short", *cut_template(case.rng, case.images["column"], 2, 2, counted_mask(case.rng, 60)))
    case.add(Region(2, 1, "row", "a", 0, region_value=0x0002))
    second = Region(1, 2, "column", "b", 1, mask_min=100, region_value=0x0240)
    second.floor = floor_that_changes(case, second, width)
    case.add(second)
    case.add(Region(1, 2, "column", "short", 2, floor=second.floor, mask_min=100, refused=True))

    # masks of two and four pixels give eE of 0 and 2
    case.add_template("pair", *cut_template(case.rng, case.images["row"], 9, 9, counted_mask(case.rng, 2)))
    case.add_template("four", *cut_template(case.rng, case.images["row"], 21, 3, counted_mask(case.rng, 4)))
    for number, template in ((3, "pair"), (4, "four")):
        small = Region(2, 1, "row", template, number, mask_min=2)
        small.floor = floor_below_best(case, small, width)
        case.add(small)
    case.add(Region(2, 1, "row", "a", 5, mask_min=257, refused=True))
    return case


def build_region_size():
    case = Case("region_size", 1010)
    case.add_image("row", terrain_image(101, 17, 1))
    case.add_image("column", terrain_image(102, 1, 17))
    case.add_template("a", *cut_template(case.rng, case.images["row"], 250, 4, full_mask()))
    case.add_template("b", *cut_template(case.rng, case.images["column"], 9, 140, disc_mask()))
    case.add(Region(17, 1, "row", "a", 0))
    case.add(Region(1, 17, "column", "b", 1))
    return case


def build_crossing():
    case = Case("crossing", 1111)
    case.add_image("row", terrain_image(111, 3, 1))
    case.add_image("one", terrain_image(112, 1, 1))
    case.add_template("a", *cut_template(case.rng, case.images["row"], 21, 10, full_mask()))
    case.add_template("b", *cut_template(case.rng, case.images["one"], 5, 13, disc_mask()))
    case.add(Region(3, 1, "row", "a", 0))

    # a core reset comes first, so the region number starts again at 0
    case.add(Region(1, 1, "one", "b", 0, floor=0x80, mask_min=64))
    return case


def build_mbist():
    case = Case("mbist", 808)
    case.add_image("a", terrain_image(81, 2, 1))
    case.add_image("b", terrain_image(82, 2, 1))
    case.add_image("c", terrain_image(83, 1, 1))
    case.add_template("a", *cut_template(case.rng, case.images["a"], 9, 14, full_mask()))
    case.add_template("b", *cut_template(case.rng, case.images["b"], 24, 1, disc_mask()))
    case.add_template("c", *cut_template(case.rng, case.images["c"], 5, 12, full_mask()))
    case.add(Region(2, 1, "a", "a", 0))
    case.add(Region(2, 1, "b", "b", 1))
    case.add(Region(2, 1, "a", "a", 2))
    case.add(Region(1, 1, "c", "b", 3))

    # template offered across the last exit
    case.add(Region(1, 1, "c", "c", 4))
    return case


def build_images():
    case = Case("images", 909)
    case.add_image("blocks", block_image(case.rng))
    case.add_image("terrain", terrain_image(91, 1, 1))
    case.add_template("flat", *cut_template(case.rng, case.images["blocks"], 103, 9, full_mask(), noise=6.0))
    empty = np.zeros((16, 16), dtype=bool)
    case.add_template("empty", *cut_template(case.rng, case.images["terrain"], 8, 8, empty))
    case.add(Region(7, 1, "blocks", "flat", 0))
    case.add(Region(1, 1, "terrain", "empty", 1, mask_min=0))
    return case


# files

def write_hex(path, words, digits):
    with open(path, "w") as out:
        out.write(HEADER)
        for word in words:
            out.write(f"{word:0{digits}x}\n")


def write_case(case, width):
    plan = []
    map_words = []
    template_words = []
    record_words = []
    image_offset = {}
    template_index = {}
    for key, image in case.images.items():
        image_offset[key] = len(map_words)
        map_words += image_words(image)
    for key, (values, mask) in case.templates.items():
        template_index[key] = len(template_words) // 128
        template_words += template_beats(values, mask)

    for index, region in enumerate(case.regions):
        results = region_results(case, region, width)
        if (results is None) != region.refused:
            raise SystemExit(f"{case.name}: region {index} refusal differs from the scenario")
        base = len(record_words)
        if results is not None:
            region.records = region_records(results, region)
            record_words += region.records
        flags = 1 if region.refused else 0
        plan += [region.region_value, region.floor, region.mask_min, template_index[region.template],
                 image_offset[region.image], base, region_word(region.width, region.height), flags]

    if not record_words:
        record_words = [0]
    write_hex(CASES / f"{case.name}_plan.hex", plan, 8)
    write_hex(CASES / f"{case.name}_map.hex", map_words, 16)
    write_hex(CASES / f"{case.name}_tpl.hex", template_words, 8)
    write_hex(CASES / f"{case.name}_exp.hex", record_words, 16)
    return len(case.regions), len(record_words)


def summary(case):
    lines = []
    for index, region in enumerate(case.regions):
        if region.refused:
            lines.append(f"  region {index}: refused")
            continue
        flags = []
        for tile in range(region.width * region.height):
            first = region.records[2 * tile]
            text = "E" if first >> 56 & 1 else f"{first >> 28 & 15:x}{first >> 24 & 15:x}"
            if first >> 57 & 3:
                text += "*"
            flags.append(text)
        header = region.records[2 * region.width * region.height]
        lines.append(f"  region {index}: tiles {' '.join(flags)}, peaks {header >> 56 & 7}")
    return "\n".join(lines)


def main():
    width = fft_width()
    CASES.mkdir(parents=True, exist_ok=True)
    cases = [build_workload(), build_backpressure(), build_map_gap(), build_one_tile(),
             build_reset_core(), build_reset_ctrl(width), build_registers(width),
             build_mbist(), build_images(), build_region_size(), build_crossing()]
    for case in cases:
        regions, records = write_case(case, width)
        print(f"{case.name}: {regions} regions, {records} record words")
        print(summary(case))


if __name__ == "__main__":
    main()
