#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# placement_png.py  Small placement picture from nextpnr output
# ----------------------------------------------------------------------------
"""Usage: placement_png.py INPUT OUTPUT.png

INPUT is either a placed design written by nextpnr --write (cells are
coloured by unit) or a --placed-svg picture (used bels in one colour).
"""
import json
import re
import struct
import sys
import zlib

WIDTH, HEIGHT, SCALE = 127, 96, 6

UNITS = [
    (r"^u_core\.u_finder\.",        (220, 60, 60),   "road finder"),
    (r"^u_core\.g_fit\[\d\]\.",     (60, 110, 220),  "fitters"),
    (r"^u_core\.u_store\.",         (240, 170, 40),  "road hit store"),
    (r"^u_core\.u_select\.",        (150, 60, 200),  "candidate selection"),
    (r"^u_core\.g_plane\[[0-3]\]\.", (40, 170, 80),  "planes 1-4"),
    (r"^u_core\.g_plane\[[4-7]\]\.", (20, 120, 60),  "planes 5-8"),
    (r"^u_core\.g_translate\[\d\]\.", (120, 200, 200), "translators"),
    (r"^u_link_tx\.",               (240, 100, 180), "transmit link"),
    (r"^u_readout\.",               (250, 230, 60),  "readout"),
    (r"^u_monitoring\.",            (140, 90, 40),   "monitoring"),
    (r"^u_(eth|regproto|fabric|regs)\.", (40, 40, 40), "Ethernet, protocol and bus"),
    (r".",                          (120, 120, 120), "other"),
]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\0" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def tiles_from_json(path):
    design = json.load(open(path))
    top = next(module for module in design["modules"].values() if module.get("attributes", {}).get("top"))
    tiles = {}
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        unit = next(index for index, (pattern, _, _) in enumerate(UNITS) if re.match(pattern, name))
        tiles.setdefault((int(match.group(1)), int(match.group(2))), []).append(unit)
    return {tile: max(set(units), key=units.count) for tile, units in tiles.items()}


def tiles_from_svg(path):
    text = open(path).read()
    view = re.search(r'viewBox="0 0 ([0-9.]+) ([0-9.]+)"', text)
    scale_x = float(view.group(1)) / WIDTH
    scale_y = float(view.group(2)) / HEIGHT
    tiles = {}
    for match in re.finditer(r'<rect x="([0-9.]+)" y="([0-9.]+)"[^>]*fill="#FF8080"', text):
        tiles[(int(float(match.group(1)) / scale_x), int(float(match.group(2)) / scale_y))] = len(UNITS) - 1
    return tiles


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1:]
    tiles = tiles_from_svg(source) if source.endswith(".svg") else tiles_from_json(source)
    if not tiles:
        sys.exit(f"placement_png.py: no placed cells found in {source}")
    width, height = WIDTH * SCALE, HEIGHT * SCALE
    pixels = bytearray([255]) * (width * height * 3)
    colour_of = [colour for _, colour, _ in UNITS]
    if source.endswith(".svg"):
        colour_of[-1] = (200, 60, 60)
    for (x, y), unit in tiles.items():
        if not (0 <= x < WIDTH and 0 <= y < HEIGHT):
            continue
        colour = colour_of[unit]
        for dy in range(1, SCALE):
            row = (y * SCALE + dy) * width
            for dx in range(1, SCALE):
                offset = (row + x * SCALE + dx) * 3
                pixels[offset:offset + 3] = bytes(colour)
    write_png(target, pixels, width, height)
    print(f"placement_png.py: {len(tiles)} tiles, {target}")
    if not source.endswith(".svg"):
        for _, colour, label in UNITS:
            print(f"  {label}: rgb{colour}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
