#!/usr/bin/env python3
"""IR drop map of one rail"""

import argparse
import struct
import sys
import zlib

import numpy

# Blue through green and yellow to red
COLOURS = numpy.array([[0, 0, 160], [0, 120, 255], [0, 200, 120], [240, 230, 0], [255, 120, 0], [200, 0, 0]], float)


def colour(values):
    position = numpy.clip(values, 0.0, 1.0) * (len(COLOURS) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(COLOURS) - 2)
    fraction = (position - low)[..., None]
    return (COLOURS[low] * (1 - fraction) + COLOURS[low + 1] * fraction).astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        output.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        output.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltages", required=True, help="voltage file of the analysis")
    parser.add_argument("--net", required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--full-scale-pct", type=float, required=True, help="drop shown in red")
    parser.add_argument("--microns-per-pixel", type=float, default=1.0)
    parser.add_argument("--png", required=True)
    arguments = parser.parse_args()

    # Read the pin voltages
    points = []
    try:
        with open(arguments.voltages) as lines:
            for line in lines:
                fields = [field.strip() for field in line.split(",")]
                try:
                    x, y, volts = float(fields[-3]), float(fields[-2]), float(fields[-1])
                except (ValueError, IndexError):
                    continue
                points.append((x, y, volts))
    except OSError as error:
        sys.exit(f"cannot read {arguments.voltages}: {error}")
    if not points:
        sys.exit(f"no pin voltages in {arguments.voltages}")
    data = numpy.array(points)
    reference = arguments.supply if arguments.net == "VDD" else 0.0
    drop_pct = numpy.abs(reference - data[:, 2]) / arguments.supply * 100

    # Keep the worst drop in each pixel
    scale = arguments.microns_per_pixel
    columns = (data[:, 0] / scale).astype(int)
    rows = (data[:, 1] / scale).astype(int)
    width, height = columns.max() + 1, rows.max() + 1
    worst = numpy.full((height, width), -1.0)
    numpy.maximum.at(worst, (rows, columns), drop_pct)
    image = colour(worst / arguments.full_scale_pct)
    image[worst < 0] = 255
    image = image[::-1]

    # Add the colour scale along the right edge
    bar = colour(numpy.linspace(1.0, 0.0, height))[:, None, :].repeat(max(4, width // 100), axis=1)
    gap = numpy.full((height, 2, 3), 255, numpy.uint8)
    write_png(arguments.png, numpy.concatenate([image, gap, bar], axis=1))
    print(f"{arguments.net}: {len(points)} pins, worst drop {drop_pct.max():.3f}% of {arguments.supply} V, "
          f"map {arguments.png} ({width} x {height} pixels, "
          f"red at {arguments.full_scale_pct}%)")


if __name__ == "__main__":
    main()
