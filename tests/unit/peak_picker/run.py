#!/usr/bin/env python3
import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(HERE))
import runner  # noqa: E402

sys.path.insert(0, os.path.join(runner.ROOT, "model"))
from fncc_model.picker import (SIDE, pack_region_record, pack_tile_record, pick_tile,  # noqa: E402
                               region_update)


def engine_order():
    # column engine output: transform dy, then bins in bit-reversed order, new offsets only
    order = []
    for dy in range(SIDE):
        for position in range(32):
            bin_index = int(format(position, "05b")[::-1], 2)
            if bin_index < SIDE:
                order.append((dy, bin_index))
    return order


def grid(value):
    return [[value for _ in range(SIDE)] for _ in range(SIDE)]


def peak_tile(rng, centre, height, width, energy):
    cy, cx = centre
    c = grid(0)
    e = grid(0)
    for y in range(SIDE):
        for x in range(SIDE):
            distance = ((y - cy) ** 2 + (x - cx) ** 2) / (width * width)
            value = int(height / (1.0 + distance)) + rng.randint(-40, 40)
            c[y][x] = max(-32768, min(32767, value))
            e[y][x] = max(0, min(65535, energy + rng.randint(-energy // 8, energy // 8)))
    return c, e


def random_tile(rng):
    c = [[rng.randint(-32768, 32767) for _ in range(SIDE)] for _ in range(SIDE)]
    e = [[rng.randint(0, 65535) for _ in range(SIDE)] for _ in range(SIDE)]
    return c, e


def tile(c, e, ec=0, ee=0, floor=0, overflow=0, order=None, gaps=None, grant=0, flush_at=256):
    return {"c": c, "E": e, "ec": ec, "eE": ee, "floor": floor, "overflow": overflow,
            "order": order, "gaps": gaps, "grant": grant, "flush_at": flush_at}


def corner_cases(rng):
    cases = []

    # nothing scored
    cases.append([tile(grid(-5), grid(1000))])
    cases.append([tile(grid(100), grid(10), floor=10)])
    cases.append([tile(grid(0), grid(65535))])

    # equal scores everywhere, and equal scores from different operands
    cases.append([tile(grid(300), grid(900))])
    c, e = grid(10), grid(60000)
    for y, x in [(7, 9), (3, 12), (12, 2)]:
        c[y][x], e[y][x] = 2000, 1000
    c[3][12], e[3][12] = 4000, 4000
    c[12][2], e[12][2] = 1000, 250
    cases.append([tile(c, e, order="random")])

    # best on every edge and corner
    for centre in [(0, 7), (15, 7), (7, 0), (7, 15), (0, 0), (0, 15), (15, 0), (15, 15), (1, 14)]:
        c, e = peak_tile(rng, centre, 20000, 2.0, 30000)
        cases.append([tile(c, e)])

    # E at the floor and one above
    c, e = peak_tile(rng, (6, 6), 9000, 3.0, 4000)
    e[6][6] = 512
    e[6][7] = 513
    e[5][6] = 511
    cases.append([tile(c, e, ee=3, floor=512 * 8)])
    cases.append([tile(c, e, ee=-2, floor=128)])

    # negative c around the peak
    c, e = peak_tile(rng, (9, 4), 15000, 2.5, 20000)
    c[9][3] = -20000
    c[8][4] = -32768
    cases.append([tile(c, e)])

    # exponents at their ends
    for ec, ee, floor in [(127, 127, 0xFFFFFFFF), (-128, -128, 0), (-128, 127, 1), (127, -128, 1),
                          (0, -17, 1), (0, -16, 1), (5, 31, 0xFFFFFFFF), (5, 32, 0xFFFFFFFF)]:
        c, e = peak_tile(rng, (rng.randrange(16), rng.randrange(16)), 12000, 2.0, 25000)
        cases.append([tile(c, e, ec=ec, ee=ee, floor=floor)])

    # flat scores around the peak, zero denominator
    c, e = grid(1), grid(65535)
    c[5][5], e[5][5] = 10, 60000
    c[5][4], e[5][4] = 10, 60001
    c[5][6], e[5][6] = 10, 60001
    cases.append([tile(c, e)])

    # overflowed tile
    c, e = peak_tile(rng, (4, 4), 9000, 2.0, 9000)
    cases.append([tile(c, e, overflow=1)])

    # a region of several tiles, with ties across tiles and empty tiles
    region = []
    shared = peak_tile(rng, (8, 8), 16000, 2.0, 30000)
    for number in range(7):
        if number == 2:
            region.append(tile(grid(-1), grid(100)))
        elif number in (3, 5):
            region.append(tile(*shared, ec=1, ee=2))
        elif number == 4:
            region.append(tile(*shared, ec=0, ee=0))
        else:
            c, e = peak_tile(rng, (rng.randrange(16), rng.randrange(16)), rng.randint(2000, 30000), 2.0,
                             rng.randint(1000, 60000))
            region.append(tile(c, e, ec=rng.randint(-3, 3), ee=rng.randint(-3, 3), grant=1))
    cases.append(region)

    # a flushed tile in mid-region
    c, e = peak_tile(rng, (3, 3), 12000, 2.0, 20000)
    first = tile(c, e)
    dropped = tile(c, e, flush_at=100)
    c, e = peak_tile(rng, (10, 11), 14000, 2.0, 20000)
    cases.append([first, dropped, tile(c, e)])
    return cases


def random_cases(rng, count):
    cases = []
    for _ in range(count):
        region = []
        for _ in range(rng.randint(1, 6)):
            if rng.random() < 0.3:
                c, e = random_tile(rng)
            else:
                c, e = peak_tile(rng, (rng.randrange(16), rng.randrange(16)), rng.randint(500, 32000),
                                 rng.uniform(0.7, 4.0), rng.randint(50, 65000))
            region.append(tile(c, e, ec=rng.randint(-8, 8), ee=rng.randint(-8, 8),
                               floor=rng.choice([0, rng.randint(0, 1 << 20)]),
                               overflow=int(rng.random() < 0.05),
                               order=rng.choice([None, None, "random"]),
                               grant=rng.randint(0, 1)))
        cases.append(region)
    return cases


def build(cases, rng):
    lines = []
    expected = []
    region_number = 0
    tiles = sum(len(region) for region in cases)
    lines.append(str(tiles))
    for region in cases:
        peaks = []
        counted = 0
        width = min(len(region), 4)
        for number, item in enumerate(region):
            tile_x, tile_y = number % width, number // width
            final = int(number == len(region) - 1)
            order = engine_order()
            if item["order"] == "random":
                rng.shuffle(order)
            lines.append("tile")
            lines.append("%x %x %x %x %x %x %x %x %d %d" % (
                item["ec"] & 0xFF, item["eE"] & 0xFF, item["floor"], tile_x, tile_y, region_number,
                final, item["overflow"], item["grant"], item["flush_at"]))
            for dy, dx in order:
                gap = 1 if rng.random() < 0.8 else rng.randint(1, 5)
                lines.append("%x %x %x %x %d" % (dy, dx, item["c"][dy][dx] & 0xFFFF, item["E"][dy][dx], gap))

            if item["flush_at"] < 256:
                peaks = []
                counted = 0
                continue
            result = pick_tile(item["c"], item["E"], item["ec"], item["eE"], item["overflow"], item["floor"])
            expected.append("T %016x %016x" % tuple(pack_tile_record(result, tile_x, tile_y, region_number)))
            peaks = region_update(peaks, result, tile_x, tile_y)
            counted += 1
            if final:
                beats = pack_region_record(peaks, region_number, counted)
                expected.append("R " + " ".join("%016x" % beat for beat in beats))
        region_number = (region_number + 1) & 0xFF
    return lines, expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=40)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit")
    parser.add_argument("--work", default=os.path.join(runner.ROOT, "build", "unit", "peak_picker"))
    arguments = parser.parse_args()
    runner.require()

    rng = random.Random(arguments.seed)
    cases = corner_cases(rng) + random_cases(rng, arguments.random)
    lines, expected = build(cases, rng)
    if arguments.corrupt:
        text = expected[len(expected) // 2]
        expected[len(expected) // 2] = text[:-1] + "%x" % (int(text[-1], 16) ^ 1)

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(work, "stimulus.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    binary = os.path.join(work, "bench.vvp")
    if not runner.compile_bench(runner.sources("peak_picker") + [os.path.join(HERE, "tb_peak_picker.v")], binary):
        print("FAIL compile")
        return 1
    if os.path.exists(os.path.join(work, "results.txt")):
        os.remove(os.path.join(work, "results.txt"))
    if runner.simulate(binary, work).returncode != 0:
        print("FAIL simulation")
        return 1

    with open(os.path.join(work, "results.txt")) as handle:
        seen = [line.strip() for line in handle if line.strip()]
    latency = [line for line in seen if line.startswith("L ")]
    seen = [line for line in seen if not line.startswith("L ")]

    errors = 0
    for index in range(max(len(seen), len(expected))):
        want = expected[index] if index < len(expected) else "(nothing)"
        got = seen[index] if index < len(seen) else "(nothing)"
        if want != got:
            errors += 1
            if errors <= 5:
                print("mismatch at record %d\n  model %s\n  rtl   %s" % (index, want, got))
    print("%d records, %d tiles, %s" % (len(expected), len(lines) and int(lines[0]),
                                        latency[0] if latency else "no latency line"))
    if errors or not latency:
        print("FAIL %d mismatches" % errors)
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
