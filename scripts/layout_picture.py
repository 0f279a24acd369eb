#!/usr/bin/env python3
"""Layout picture"""

import argparse
import re
import struct
import sys
import zlib

UNITS = [
    ("u_request_path/u_rx_parser", (230, 90, 60)),
    ("u_request_path/u_window_check", (240, 180, 40)),
    ("u_request_path/u_payload_align", (200, 120, 220)),
    ("u_request_path", (150, 100, 200)),
    ("u_mem_master", (60, 160, 230)),
    ("u_completion", (80, 200, 110)),
    ("u_get_return", (40, 200, 200)),
    ("u_csr_core", (250, 120, 170)),
    ("u_csr", (255, 60, 120)),
    ("u_clock_reset", (255, 255, 255)),
]
OTHER = (110, 110, 110)
SPARE = (255, 255, 255)
USED_SPARE = (255, 40, 40)
MACRO = (200, 200, 200)
BACKGROUND = (20, 20, 30)


def parse(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    die = [int(value) / units for value in die.groups()]
    body = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    placed = re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
    pins = re.findall(r"- (\S+) \+ NET .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text[text.index("PINS"):], re.S)
    return units, die, placed, pins


def colour(name, master, prefix=""):
    if master.startswith("fake"):
        return MACRO
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        return None
    clean = name.replace("\\", "")
    clean = clean[len(prefix):] if clean.startswith(prefix) else clean
    clean = clean.replace(".", "/")
    for prefix, value in UNITS:
        if clean.startswith(prefix):
            return value
    return OTHER


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in pixels)
    chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
              (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")]
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        for kind, data in chunks:
            out.write(struct.pack(">I", len(data)) + kind + data)
            out.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--um-per-pixel", type=float, default=0.5)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--congestion", help="global-route congestion report, whose overflowing cells are marked")
    parser.add_argument("--spares", action="store_true", help="mark the spare cells in white, three pixels tall")
    parser.add_argument("--used", help="the metal stage's list of used spares, marked in red")
    parser.add_argument("--prefix", default="", help="hierarchy prefix of the engine's instances, such as u_engine.")
    args = parser.parse_args()

    # Read macro sizes
    sizes = {}
    for lef in args.lef:
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S | re.M):
            sizes[name] = (float(width), float(height))

    units, die, placed, pins = parse(args.def_file)
    scale = args.um_per_pixel
    width = int((die[2] - die[0]) / scale) + 1
    height = int((die[3] - die[1]) / scale) + 1
    pixels = [[BACKGROUND] * width for _ in range(height)]
    print(f"picture: {len(placed)} placed instances on {width} x {height} pixels")

    # Paint macros first, then cells
    ordered = sorted(placed, key=lambda item: not item[1].startswith("fake"))
    for name, master, x, y in ordered:
        value = colour(name, master, args.prefix)
        if value is None:
            continue
        x0 = (int(x) / units - die[0]) / scale
        y0 = (int(y) / units - die[1]) / scale
        w, h = sizes.get(master, (scale, scale))
        for row in range(int(y0), min(height, int(y0 + h / scale) + 1)):
            line = pixels[height - 1 - row]
            for column in range(int(x0), min(width, int(x0 + w / scale) + 1)):
                line[column] = value

    # Mark the spares over the cells, taller than a row so that the grid shows
    if args.spares:
        used = set()
        if args.used:
            for line in open(args.used).read().splitlines()[1:]:
                fields = line.split("\t")
                if len(fields) < 3:
                    continue
                # A used flop may carry the name of the register that it became
                used.update(fields[2:3] + fields[6:7])
            if not used:
                sys.exit(f"picture: {args.used} lists no spare")
        count = 0
        for name, master, x, y in placed:
            clean = name.replace("\\", "")
            if not clean.startswith("spare_") and clean not in used:
                continue
            count += 1
            x0 = (int(x) / units - die[0]) / scale
            y0 = (int(y) / units - die[1]) / scale
            w, _ = sizes.get(master, (scale, scale))
            if clean in used:
                # A used spare is drawn as a square of 7 pixels, so that it shows at this scale
                for row in range(max(0, int(y0) - 3), min(height, int(y0) + 4)):
                    for column in range(max(0, int(x0) - 3), min(width, int(x0) + 4)):
                        pixels[height - 1 - row][column] = USED_SPARE
                continue
            for row in range(max(0, int(y0) - 1), min(height, int(y0) + 2)):
                for column in range(int(x0), min(width, int(x0 + w / scale) + 1)):
                    pixels[height - 1 - row][column] = SPARE
        if not count:
            sys.exit("picture: --spares, but the layout holds no spare")
        print(f"picture: {count} spare cells marked, {sum(1 for n, _, _, _ in placed if n.replace(chr(92), '') in used)} of them used")

    # Mark pins
    for name, x, y in pins:
        column = min(width - 1, max(0, int((int(x) / units - die[0]) / scale)))
        row = min(height - 1, max(0, int((int(y) / units - die[1]) / scale)))
        pixels[height - 1 - row][column] = (255, 255, 0)

    # Mark overflowing routing cells in white
    if args.congestion:
        boxes = re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(args.congestion).read())
        for box in boxes:
            x0, y0, x1, y1 = ((float(value) - die[index % 2]) / scale for index, value in enumerate(box))
            for row in range(max(0, int(y0) - 1), min(height, int(y1) + 2)):
                for column in range(max(0, int(x0) - 1), min(width, int(x1) + 2)):
                    pixels[height - 1 - row][column] = (255, 255, 255)
        print(f"picture: {len(boxes)} congested routing cells marked")

    write_png(args.png, width, height, pixels)
    print(f"picture: wrote {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
