#!/usr/bin/env python3
# ==============================================================================
# congestion_map.py  Congestion map picture from global-route demand
# ==============================================================================
"""Draws the routing demand on each gcell's edge towards its east or north
neighbour, on the layer of that direction, as a share of the tracks that
global routing may use there, with the busiest layer of each gcell shown and
the busiest gcells listed. Blockages are not counted off the tracks."""

import argparse
import struct
import zlib


def read_demand(path):
    layers, macros, demand = {}, [], {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[0] == "die":
                width, height = float(words[1]), float(words[2])
                gcell, adjustment = float(words[4]), float(words[6])
            elif words[0] == "layer":
                layers[words[1]] = float(words[3])
            elif words[0] == "macro":
                macros.append((words[1], *map(float, words[2:6])))
            elif words[0] == "demand":
                demand[(words[1], int(words[2]), int(words[3]))] = int(words[4])
            else:
                raise SystemExit(f"{path}: unreadable line: {line.strip()}")
    return width, height, gcell, adjustment, layers, macros, demand


def colour(share):
    # Blue through green and yellow to red at full use, magenta above it
    if share > 1.0:
        return (255, 0, 255)
    stops = [(0.0, (20, 20, 60)), (0.4, (0, 90, 200)), (0.6, (0, 190, 90)),
             (0.8, (240, 220, 0)), (1.0, (230, 30, 0))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(c for rgb in pixels[y * width:(y + 1) * width] for c in rgb)
                    for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("demand")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=int, default=2)
    parser.add_argument("--layers", default="M2,M3,M4,M5,M6,M7")
    args = parser.parse_args()

    width, height, gcell, adjustment, layers, macros, demand = read_demand(args.demand)
    used = args.layers.split(",")
    columns, rows = int(width / gcell) + 1, int(height / gcell) + 1
    share = [[0.0] * columns for _ in range(rows)]
    for (layer, x, y), count in demand.items():
        if layer in used and x < columns and y < rows:
            tracks = gcell / layers[layer] * (1.0 - adjustment)
            share[y][x] = max(share[y][x], count / tracks)

    scale = args.scale
    pixels = []
    for row in reversed(range(rows)):
        line = [colour(share[row][column]) for column in range(columns) for _ in range(scale)]
        pixels.extend(line * scale)
    image_width, image_height = columns * scale, rows * scale
    for _, x0, y0, x1, y1 in macros:
        left, right = int(x0 / gcell) * scale, min(int(x1 / gcell) * scale, image_width - 1)
        top, bottom = image_height - 1 - min(int(y1 / gcell) * scale, image_height - 1), image_height - 1 - int(y0 / gcell) * scale
        for x in range(left, right + 1):
            pixels[top * image_width + x] = pixels[bottom * image_width + x] = (255, 255, 255)
        for y in range(top, bottom + 1):
            pixels[y * image_width + left] = pixels[y * image_width + right] = (255, 255, 255)
    write_png(args.out, pixels, image_width, image_height)

    cells = sorted(((share[y][x], x, y) for y in range(rows) for x in range(columns)), reverse=True)
    over = sum(1 for value, _, _ in cells if value > 1.0)
    print(f"{over} gcells above the usable tracks; busiest:")
    for value, x, y in cells[:8]:
        print(f"  {value * 100:5.1f}% at ({x * gcell:.1f}, {y * gcell:.1f}) um")


if __name__ == "__main__":
    main()
