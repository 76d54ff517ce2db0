"""Layout picture of a placed database, cells coloured by the unit whose registers they feed."""
import struct
import sys
import zlib

import numpy as np

COLOURS = {
    "decrypt_engine": (220, 30, 30),
    "fill_buffer": (30, 120, 220),
    "tweak_encrypt": (30, 170, 60),
    "axi_read": (230, 140, 0),
    "cache_ctrl": (150, 50, 200),
    "apb_regs": (120, 120, 120),
}
SHARED = (200, 200, 0)
MACRO = (200, 200, 200)
PIXELS_PER_UM = 0.5


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


def main(cells_path, png_path):
    rows = [line.rstrip("\n").split("\t") for line in open(cells_path)]
    die_x, die_y = (int(value) / 1000.0 for value in rows[0][1:3])
    width = int(die_x * PIXELS_PER_UM) + 1
    height = int(die_y * PIXELS_PER_UM) + 1
    image = np.full((height, width, 3), 255, np.uint8)
    counts = {}

    for name, master, x, y, w, h, unit in rows[1:]:
        x, y, w, h = (int(value) / 1000.0 for value in (x, y, w, h))
        if master.startswith("RM_IHPSG13"):
            x0, y0 = int(x * PIXELS_PER_UM), int(y * PIXELS_PER_UM)
            x1, y1 = int((x + w) * PIXELS_PER_UM), int((y + h) * PIXELS_PER_UM)
            image[height - y1:height - y0, x0:x1] = MACRO
            continue
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        colour = COLOURS.get(unit, SHARED)
        px = int((x + w / 2) * PIXELS_PER_UM)
        py = height - 1 - int((y + h / 2) * PIXELS_PER_UM)
        image[max(0, py - 1):py + 1, max(0, px - 1):px + 1] = colour
        key = unit if unit in COLOURS else "shared"
        counts[key] = counts.get(key, 0) + 1

    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(png_path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    for unit, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"{unit:16s} {count:7d}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
