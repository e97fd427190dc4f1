#!/usr/bin/env python3
"""Static drop per rail at a multiple of the workload's power, as a map and against a share of a supply."""

import argparse
import csv
import gzip
import os
import re
import struct
import sys
import zlib

import numpy

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BIN_UM = 2.0
BAR_WIDTH = 12
# dark blue, blue, green, yellow, red
PALETTE = numpy.array([[20, 20, 90], [30, 90, 200], [40, 170, 90], [240, 210, 40], [220, 30, 30]], dtype=float)


def fail(message):
    print(f"ir map: {message}", file=sys.stderr)
    sys.exit(1)


def nominal_voltage(path):
    if not os.path.isfile(path):
        fail(f"no Liberty {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        for line in handle:
            match = re.search(r"\bnom_voltage\s*:\s*\"?([\d.]+)", line)
            if match:
                return float(match.group(1))
    fail(f"{path} states no nom_voltage")


def read_rail(path):
    if not os.path.isfile(path):
        fail(f"no voltage file {path}")
    points = []
    instances = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [column.strip() for column in header] != COLUMNS:
            fail(f"{path} does not begin with the columns {','.join(COLUMNS)}")
        for number, row in enumerate(reader, 2):
            if not row:
                continue
            try:
                points.append((float(row[3]), float(row[4]), float(row[5])))
            except (IndexError, ValueError):
                fail(f"{path}:{number}: cannot read '{','.join(row)}'")
            instances.append(row[0].replace("\\", ""))
    if not points:
        fail(f"{path} holds no voltage")
    return numpy.array(points), instances


def colours(values):
    position = numpy.clip(values, 0.0, 1.0) * (len(PALETTE) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(PALETTE) - 2)
    weight = (position - low)[..., None]
    return (PALETTE[low] * (1 - weight) + PALETTE[low + 1] * weight).astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw(path, points, drops_mv, top_mv, limit_mv, worst):
    x_min, y_min = points[:, 0].min(), points[:, 1].min()
    columns = int((points[:, 0].max() - x_min) / BIN_UM) + 1
    rows = int((points[:, 1].max() - y_min) / BIN_UM) + 1
    grid = numpy.full((rows, columns), -1.0)
    column = ((points[:, 0] - x_min) / BIN_UM).astype(int)
    row = rows - 1 - ((points[:, 1] - y_min) / BIN_UM).astype(int)
    numpy.maximum.at(grid, (row, column), drops_mv)

    # grey where no pin lies, the worst place crossed in white
    zoom = max(1, min(8, 800 // columns))
    image = colours(grid / top_mv)
    image[grid < 0] = (60, 60, 60)
    image = image.repeat(zoom, axis=0).repeat(zoom, axis=1)
    worst_row = (rows - 1 - int((points[worst, 1] - y_min) / BIN_UM)) * zoom + zoom // 2
    worst_column = int((points[worst, 0] - x_min) / BIN_UM) * zoom + zoom // 2
    for offset in range(-6, 7):
        for target_row, target_column in ((worst_row + offset, worst_column), (worst_row, worst_column + offset)):
            if 0 <= target_row < image.shape[0] and 0 <= target_column < image.shape[1]:
                image[target_row, target_column] = (255, 255, 255)

    # colour bar from 0 at the bottom to top_mv, with the limit marked in white
    height = image.shape[0]
    levels = numpy.linspace(1.0, 0.0, height)[:, None].repeat(BAR_WIDTH, axis=1)
    bar = colours(levels)
    limit_row = int(round((1.0 - limit_mv / top_mv) * (height - 1)))
    bar[max(0, limit_row - 1):limit_row + 1] = (255, 255, 255)
    gap = numpy.full((height, 4, 3), 255, dtype=numpy.uint8)
    write_png(path, numpy.concatenate([image, gap, bar], axis=1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir", help="folder of NET.voltage.csv files")
    parser.add_argument("--power", nargs="*", default=["VDD"])
    parser.add_argument("--ground", nargs="*", default=["VSS"])
    parser.add_argument("--solved-lib", required=True, help="Liberty of the corner whose supply the solver used")
    parser.add_argument("--limit-lib", required=True, help="Liberty of the corner whose supply the limit is a share of")
    parser.add_argument("--scale", type=float, default=1.25, help="multiple of the workload's power")
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    solved = nominal_voltage(args.solved_lib)
    supply = nominal_voltage(args.limit_lib)
    limit_mv = 1e3 * supply * args.limit_pct / 100.0
    print(f"drops from {args.ir_dir}, solved at {solved:g} V, scaled by {args.scale:g}, "
          f"against {args.limit_pct:g}% of {supply:g} V = {limit_mv:.2f} mV")
    os.makedirs(args.out, exist_ok=True)

    missed = 0
    for rail, ground in [(rail, False) for rail in args.power] + [(rail, True) for rail in args.ground]:
        points, instances = read_rail(os.path.join(args.ir_dir, f"{rail}.voltage.csv"))
        volts = points[:, 2]
        drops = volts if ground else solved - volts

        # a pin beyond its own supply means the file was solved at another voltage than assumed
        if drops.min() < -1e-6:
            fail(f"{rail} has a pin at {volts[drops.argmin()]:.6g} V, beyond its supply of "
                 f"{0.0 if ground else solved:g} V")

        drops_mv = 1e3 * args.scale * drops
        worst = int(drops_mv.argmax())
        top_mv = max(limit_mv, drops_mv[worst]) * 1.05
        picture = os.path.join(args.out, f"{rail}.png")
        draw(picture, points, drops_mv, top_mv, limit_mv, worst)
        share = 100.0 * drops_mv[worst] / (1e3 * supply)
        verdict = "within" if drops_mv[worst] <= limit_mv else "over"
        missed += drops_mv[worst] > limit_mv
        print(f"{rail}: {len(drops)} pins, worst {1e3 * drops[worst]:.2f} mV ({100 * drops[worst] / solved:.2f}% of "
              f"{solved:g} V) at the workload's power, "
              f"{drops_mv[worst]:.2f} mV ({share:.2f}% of {supply:g} V) at {args.scale:g} times, {verdict} the limit, "
              f"at {instances[worst]} ({points[worst, 0]:g}, {points[worst, 1]:g}); map {picture}, "
              f"colour bar 0 to {top_mv:.2f} mV")
    if missed:
        sys.exit(1)


if __name__ == "__main__":
    main()
