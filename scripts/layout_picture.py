#!/usr/bin/env python3
# ============================================================================
# layout_picture.py - colours the instance boxes by unit into a PNG
# ============================================================================
import re
import struct
import sys
import zlib

import numpy as np

COLOURS = {
    "macro":           (90, 90, 90),
    "columns":         (230, 200, 40),
    "correlator":      (240, 130, 30),
    "precompensation": (40, 200, 220),
    "repetition":      (60, 180, 60),
    "g_lane":          (220, 60, 220),
    "alignment":       (230, 40, 40),
    "peaks":           (60, 90, 230),
    "reports":         (240, 240, 240),
    "registers":       (150, 80, 200),
    "apb":             (150, 80, 200),
    "spares":          (255, 105, 180),
}
OUTLINE = (0, 0, 0)
OTHER = (120, 120, 160)
WIDTH = 2000


def main(boxes_path, png_path):
    lines = open(boxes_path).read().split("\n")
    core = [int(value) for value in lines[0].split()[1:]]
    scale = WIDTH / (core[2] - core[0])
    height = int((core[3] - core[1]) * scale) + 1
    image = np.zeros((height, WIDTH, 3), dtype=np.uint8)

    # Macros first, so that cells in their halo stay visible, and spare
    # clusters last, each with a dark outline
    entries = [line.split() for line in lines[1:] if line]
    entries.sort(key=lambda entry: {"macro": 0, "spares": 2}.get(entry[0], 1))
    for entry in entries:
        unit = re.sub(r"\[\d+\].*", "", entry[0])
        colour = COLOURS.get(unit, OTHER)
        x0, y0, x1, y1 = (int(value) for value in entry[1:])
        left = int((x0 - core[0]) * scale)
        right = max(left + 1, int((x1 - core[0]) * scale))
        top = height - int((y1 - core[1]) * scale)
        bottom = max(top + 1, height - int((y0 - core[1]) * scale))
        if unit == "spares":
            image[max(top - 2, 0):bottom + 2, max(left - 2, 0):right + 2] = OUTLINE
        image[max(top, 0):bottom, max(left, 0):right] = colour

    write_png(image, png_path)


def write_png(image, png_path):
    """Writes an RGB array of eight-bit channels as a PNG file."""
    height, width = image.shape[:2]
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(png_path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
