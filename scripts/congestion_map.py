#!/usr/bin/env python3
"""Congestion map of a global route from its guides: nets that use each gcell on Metal2 and Metal3 against their tracks."""

import argparse
import re
import struct
import sys
import zlib

import numpy

TRACK_PITCH_UM = {"Metal2": 0.48, "Metal3": 0.42}
# The picture's white
FULL_SCALE = 1.2


def read_die(path):
    dbu = die = None
    with open(path) as text:
        for line in text:
            units = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if units:
                dbu = int(units.group(1))
            if line.startswith("DIEAREA"):
                points = [int(number) for number in re.findall(r"-?\d+", line)]
                die = (max(points[0::2]), max(points[1::2]))
                break
    if dbu is None or die is None:
        raise ValueError(f"{path} gives no units or die area")
    return dbu, die


def read_usage(path, gcell, shape):
    """Nets whose guides cover each gcell, per layer."""
    grids = {layer: numpy.zeros(shape) for layer in TRACK_PITCH_UM}
    covered = {layer: set() for layer in TRACK_PITCH_UM}
    nets = 0

    def close_net():
        for layer, cells in covered.items():
            for row, column in cells:
                grids[layer][row, column] += 1
            cells.clear()

    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) == 5 and words[4] in covered:
                x1, y1, x2, y2 = (int(word) // gcell for word in words[:4])
                cells = covered[words[4]]
                for row in range(y1, max(y1 + 1, y2)):
                    for column in range(x1, max(x1 + 1, x2)):
                        cells.add((row, column))
            elif words == [")"]:
                close_net()
                nets += 1
    close_net()
    if nets == 0:
        raise ValueError(f"{path} holds no guides")
    return grids, nets


def write_png(path, pixels):
    """An RGB picture of shares from 0 to 1, from black through red and yellow to white."""
    colours = numpy.stack([numpy.clip(3 * pixels - offset, 0, 1) for offset in range(3)], axis=-1)
    pixels = (colours * 255).astype(numpy.uint8).reshape(pixels.shape[0], -1)
    rows = b"".join(b"\x00" + row.tobytes() for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", pixels.shape[1] // 3, pixels.shape[0], 8, 2, 0, 0, 0)
    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("guides")
    parser.add_argument("--def", dest="layout", required=True, help="the routed placement's DEF, for units and die")
    parser.add_argument("--gcell", type=float, default=7.2, help="gcell size in um")
    parser.add_argument("--window", type=int, default=4, help="gcells on a side of a window")
    parser.add_argument("--picture", help="PNG of the share per window, north up, a pixel a gcell")
    parser.add_argument("--at", nargs=2, type=float, action="append", default=[], metavar=("X", "Y"),
                        help="also report the window at this point in um")
    arguments = parser.parse_args()

    dbu, die = read_die(arguments.layout)
    gcell = int(round(arguments.gcell * dbu))
    shape = (die[1] // gcell + 1, die[0] // gcell + 1)
    grids, nets = read_usage(arguments.guides, gcell, shape)
    share = sum(grids[layer] * pitch / arguments.gcell for layer, pitch in TRACK_PITCH_UM.items()) / len(grids)

    size = arguments.window
    rows, columns = shape[0] // size, shape[1] // size
    windows = share[:rows * size, :columns * size].reshape(rows, size, columns, size).mean(axis=(1, 3))
    step = size * arguments.gcell
    print(f"{nets} nets; share of Metal2 and Metal3 tracks that global routes use, {step:.1f} um windows")
    for index in numpy.argsort(-windows, axis=None)[:8]:
        row, column = divmod(int(index), columns)
        print(f"  ({column * step:7.1f}, {row * step:7.1f})  {windows[row, column]:.3f}")
    for x, y in arguments.at:
        row, column = int(y // step), int(x // step)
        print(f"  window at ({x:g}, {y:g}): ({column * step:.1f}, {row * step:.1f})  {windows[row, column]:.3f}")
    if arguments.picture:
        drawn = numpy.kron(windows, numpy.ones((size, size)))[::-1]
        write_png(arguments.picture, numpy.clip(drawn / FULL_SCALE, 0, 1))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError) as error:
        print(f"congestion map: cannot read the inputs: {error}")
        sys.exit(2)
