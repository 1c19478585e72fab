#!/usr/bin/env python3
# ============================================================================
# drop_map.py - static drop map of one rail as a PNG
# ============================================================================
import csv
import sys

import numpy as np

from layout_picture import write_png

BIN = 2.0
PIXELS = 4
SUPPLY = 0.7
LIMIT = 0.02


def main(voltage_path, net, png_path):
    rows = list(csv.DictReader(open(voltage_path)))
    if not rows:
        sys.exit(f"CHECK FAIL: no voltages in {voltage_path}")
    x = np.array([float(row["X location"]) for row in rows])
    y = np.array([float(row["Y location"]) for row in rows])
    volts = np.array([float(row["Voltage"]) for row in rows])
    drop = SUPPLY - volts if net == "VDD" else volts

    # Worst drop in each 2 um bin, as a share of the limit
    bins_x = int(x.max() / BIN) + 1
    bins_y = int(y.max() / BIN) + 1
    worst = np.full((bins_y, bins_x), -1.0)
    lines = bins_y - 1 - (y / BIN).astype(int)
    np.maximum.at(worst, (lines, (x / BIN).astype(int)), drop / (LIMIT * SUPPLY))
    worst = np.repeat(np.repeat(worst, PIXELS, axis=0), PIXELS, axis=1)

    # Blue to red up to the limit, white above it, black where no pin lies
    share = np.clip(worst, 0.0, 1.0)
    image = np.zeros(worst.shape + (3,), dtype=np.uint8)
    image[..., 0] = (255 * share).astype(np.uint8)
    image[..., 2] = (255 * (1.0 - share)).astype(np.uint8)
    image[worst > 1.0] = (255, 255, 255)
    image[worst < 0.0] = (0, 0, 0)
    write_png(image, png_path)

    print(f"{net}: worst drop {drop.max() * 1000:.1f} mV ({drop.max() / SUPPLY * 100:.2f}%) "
          f"at ({x[drop.argmax()]:.1f}, {y[drop.argmax()]:.1f}) um, "
          f"{(drop > LIMIT * SUPPLY).sum()} pins over {LIMIT * 100:.0f}%")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3])
