#!/usr/bin/env python3
# ==============================================================================
# ir_map.py   Static IR drop map from a voltage report
# ==============================================================================
# Usage: ir_map.py VOLTAGE_CSV SUPPLY_V IMAGE [--tile UM] [--ground]

import argparse
import csv
import struct
import sys
import zlib

import numpy


def read_drops(path, supply, ground):
    xs, ys, drops = [], [], []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if header[3:6] != ["X location", "Y location", "Voltage"]:
            sys.exit(f"ir_map: unexpected header in {path}: {header}")
        for row in reader:
            if len(row) != 6:
                sys.exit(f"ir_map: unparsed line in {path}: {row}")
            voltage = float(row[5])
            xs.append(float(row[3]))
            ys.append(float(row[4]))
            drops.append(voltage if ground else supply - voltage)
    if not drops:
        sys.exit(f"ir_map: no nodes in {path}")
    return numpy.array(xs), numpy.array(ys), numpy.array(drops)


# Blue through green and yellow to red
def colour(fraction):
    stops = numpy.array([[0, 0, 160], [0, 170, 0], [230, 220, 0], [220, 0, 0]], float)
    position = numpy.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    weight = (position - low)[..., None]
    return (stops[low] * (1 - weight) + stops[low + 1] * weight).astype(numpy.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltage_csv")
    parser.add_argument("supply_v", type=float)
    parser.add_argument("image")
    parser.add_argument("--tile", type=float, default=1.0)
    parser.add_argument("--ground", action="store_true")
    arguments = parser.parse_args()

    xs, ys, drops = read_drops(arguments.voltage_csv, arguments.supply_v, arguments.ground)
    columns = (xs / arguments.tile).astype(int)
    rows = (ys / arguments.tile).astype(int)
    worst = numpy.full((rows.max() + 1, columns.max() + 1), numpy.nan)
    order = numpy.argsort(drops)
    worst[rows[order], columns[order]] = drops[order]

    scale = drops.max() if drops.max() > 0 else 1.0
    pixels = colour(numpy.nan_to_num(worst, nan=0.0) / scale)
    pixels[numpy.isnan(worst)] = 255
    pixels = pixels[::-1]
    pixels = pixels.repeat(3, axis=0).repeat(3, axis=1)
    write_png(arguments.image, numpy.ascontiguousarray(pixels))

    peak = numpy.argmax(drops)
    print(f"ir_map: {len(drops)} nodes, worst drop {1000 * drops.max():.2f} mV "
          f"({100 * drops.max() / arguments.supply_v:.2f}% of {arguments.supply_v} V) "
          f"at ({xs[peak]:.1f}, {ys[peak]:.1f}) um, mean {1000 * drops.mean():.2f} mV, "
          f"red = {1000 * scale:.2f} mV")


if __name__ == "__main__":
    main()
