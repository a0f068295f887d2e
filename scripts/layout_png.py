#!/usr/bin/env python3

import struct
import sys
import zlib

import numpy as np

PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48), (145, 30, 180),
    (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212), (0, 128, 128), (170, 110, 40),
]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        print("usage: layout_png.py BOXES.tsv LAYOUT.png DENSITY.png", file=sys.stderr)
        return 2
    rows = [line.rstrip("\n").split("\t") for line in open(sys.argv[1])]
    die = [float(value) for value in rows[0][1:]]
    scale = 1000.0 / die[2]
    width, height = int(die[2] * scale) + 1, int(die[3] * scale) + 1
    layout = np.full((height, width, 3), 255, dtype=np.uint8)
    area = np.zeros((height, width))
    colours = {"macro": (150, 150, 150)}
    for group, *coords in rows[1:]:
        x0, y0, x1, y1 = (float(value) for value in coords)
        if group not in colours:
            colours[group] = PALETTE[(len(colours) - 1) % len(PALETTE)]
        i0, i1 = int(x0 * scale), max(int(x1 * scale), int(x0 * scale) + 1)
        j0, j1 = int((die[3] - y1) * scale), max(int((die[3] - y0) * scale), int((die[3] - y1) * scale) + 1)
        layout[j0:j1, i0:i1] = colours[group]
        if group != "macro":
            area[j0, i0] += (x1 - x0) * (y1 - y0)
    write_png(sys.argv[2], layout)

    # cell density in 20 um bins, white empty to black full
    step = max(1, int(20.0 * scale))
    bins = area[: height - height % step, : width - width % step]
    bins = bins.reshape(bins.shape[0] // step, step, bins.shape[1] // step, step).sum(axis=(1, 3))
    density = np.clip(bins / (step / scale) ** 2, 0.0, 1.0)
    grey = (255 * (1.0 - density)).astype(np.uint8)
    write_png(sys.argv[3], np.repeat(np.repeat(grey, step, axis=0), step, axis=1)[:, :, None].repeat(3, axis=2))
    for group, colour in colours.items():
        print(f"{group}\trgb{colour}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
