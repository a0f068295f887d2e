#!/usr/bin/env python3

import sys

import numpy as np

from layout_png import write_png

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
PIXELS = 3
DENSITY_BIN = 3
GAP = 12
BLOCKED = (150, 150, 150)
OVERFLOW = (200, 0, 200)
INK = (0, 0, 0)

# 3 x 5 glyphs for the panel and scale labels
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"],
    "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"],
    "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"],
    "5": ["111", "100", "111", "001", "111"],
    "M": ["101", "111", "111", "101", "101"],
    "%": ["101", "001", "010", "100", "101"],
    ">": ["100", "010", "001", "010", "100"],
    " ": ["000", "000", "000", "000", "000"],
}


def draw_text(image, text, x, y, size=3):
    for glyph in text:
        for row, bits in enumerate(GLYPHS[glyph]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[y + row * size : y + (row + 1) * size, x + column * size : x + (column + 1) * size] = INK
        x += 4 * size


def ramp(value):
    # blue, green, yellow, red from 0 to 1
    stops = np.array([[40, 60, 200], [40, 180, 90], [240, 220, 40], [220, 30, 30]], dtype=float)
    position = np.clip(value, 0.0, 1.0) * (len(stops) - 1)
    low = np.minimum(position.astype(int), len(stops) - 2)
    fraction = (position - low)[..., None]
    return ((1.0 - fraction) * stops[low] + fraction * stops[low + 1]).astype(np.uint8)


def colour_map(value, blocked):
    image = ramp(np.nan_to_num(value))
    image[value > 1.0] = OVERFLOW
    image[blocked] = BLOCKED
    # rows run south to north in the table and top to bottom in the picture
    image = image[::-1]
    return np.repeat(np.repeat(image, PIXELS, axis=0), PIXELS, axis=1)


def scale_bar(width):
    bar = np.full((40, width, 3), 255, dtype=np.uint8)
    length = width // 2
    bar[4:16, GAP : GAP + length] = ramp(np.linspace(0.0, 1.0, length))[None, :, :]
    bar[4:16, GAP + length + 60 : GAP + length + 90] = OVERFLOW
    for fraction, label in ((0.0, "0"), (0.5, "50"), (1.0, "100")):
        draw_text(bar, label, GAP + int(fraction * (length - 1)), 20)
    draw_text(bar, ">100%", GAP + length + 60, 20)
    return bar


def compose(panels, labels):
    height, width, _ = panels[0].shape
    columns = 2 if len(panels) > 1 else 1
    rows = (len(panels) + columns - 1) // columns
    canvas_width = columns * width + (columns + 1) * GAP
    canvas = np.full((rows * (height + 24) + GAP, canvas_width, 3), 255, dtype=np.uint8)
    for index, (panel, label) in enumerate(zip(panels, labels)):
        x = GAP + (index % columns) * (width + GAP)
        y = 24 + (index // columns) * (height + 24)
        canvas[y : y + height, x : x + width] = panel
        draw_text(canvas, label, x, y - 19)
    return np.concatenate([canvas, scale_bar(canvas_width)], axis=0)


def main():
    if len(sys.argv) != 4:
        print("usage: congestion_png.py GCELLS.tsv CONGESTION.png DENSITY.png", file=sys.stderr)
        return 2
    with open(sys.argv[1]) as table:
        header = table.readline().rstrip("\n").split("\t")
        data = np.loadtxt(table, delimiter="\t", ndmin=2)
    if data.shape[0] == 0:
        print(f"congestion_png.py: no gcells in {sys.argv[1]}", file=sys.stderr)
        return 1
    field = {name: data[:, index] for index, name in enumerate(header)}
    x_edges = np.unique(field["x0"])
    y_edges = np.unique(field["y0"])
    column = np.searchsorted(x_edges, field["x0"])
    row = np.searchsorted(y_edges, field["y0"])
    shape = (len(y_edges), len(x_edges))

    def grid(values):
        out = np.zeros(shape)
        out[row, column] = values
        return out

    gcell_area = grid((field["x1"] - field["x0"]) * (field["y1"] - field["y0"]))
    under_macro = grid(field["macro_area"]) > 0.5 * gcell_area

    # routing congestion: usage over the tracks left after the layer adjustment
    panels = []
    print("layer\tgcells\tmean_usage\tat_capacity\toverflowing")
    for layer in LAYERS:
        capacity = grid(field[f"{layer}_capacity"])
        usage = grid(field[f"{layer}_usage"])
        with np.errstate(divide="ignore", invalid="ignore"):
            ratio = np.where(capacity > 0, usage / capacity, np.where(usage > 0, np.inf, np.nan))
        blocked = (under_macro & (usage == capacity)) | ((capacity == 0) & (usage == 0))
        open_ratio = ratio[~blocked]
        print(f"{layer}\t{open_ratio.size}\t{open_ratio.mean():.2f}\t{(open_ratio >= 1.0).mean():.3f}\t"
              f"{int((usage > capacity).sum())}")
        panels.append(colour_map(ratio, blocked))
    write_png(sys.argv[2], compose(panels, [f"M{layer[-1]}" for layer in LAYERS]))

    # placement density: cell area over row area in bins of a few gcells
    rows_trim = shape[0] - shape[0] % DENSITY_BIN
    columns_trim = shape[1] - shape[1] % DENSITY_BIN

    def binned(values):
        trimmed = grid(values)[:rows_trim, :columns_trim]
        return trimmed.reshape(rows_trim // DENSITY_BIN, DENSITY_BIN, columns_trim // DENSITY_BIN, DENSITY_BIN).sum(axis=(1, 3))

    row_area = binned(field["row_area"])
    bin_area = binned((field["x1"] - field["x0"]) * (field["y1"] - field["y0"]))
    density = np.where(row_area > 0, binned(field["cell_area"]) / np.maximum(row_area, 1e-9), np.nan)
    no_rows = row_area < 0.25 * bin_area
    density[no_rows] = np.nan
    image = colour_map(density, no_rows)
    image = np.repeat(np.repeat(image, DENSITY_BIN, axis=0), DENSITY_BIN, axis=1)
    write_png(sys.argv[3], compose([image], [""]))

    step_x = x_edges[DENSITY_BIN] - x_edges[0]
    step_y = y_edges[DENSITY_BIN] - y_edges[0]
    print(f"\ndensity bins of {step_x:.1f} x {step_y:.1f} um: mean {np.nanmean(density):.2f}, "
          f"over 0.8: {int((density > 0.8).sum())}, over 0.9: {int((density > 0.9).sum())}")
    print("density\tx0_um\ty0_um")
    order = np.argsort(np.nan_to_num(density, nan=-1.0), axis=None)[::-1][:10]
    for index in order:
        j, i = np.unravel_index(index, density.shape)
        print(f"{density[j, i]:.2f}\t{x_edges[i * DENSITY_BIN]:.0f}\t{y_edges[j * DENSITY_BIN]:.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
