#!/usr/bin/env python3
import argparse
import re
import struct
import zlib

ITEM = re.compile(r"violation type: (\w+) congestion\n\tsrcs: .*\n\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
                  r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.M)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sizes", nargs="*", default=[], help="MASTER=WIDTHxHEIGHT in um for the macros drawn")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels a micron")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    text = open(options.def_file).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / dbu for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    width = int(die[2] * options.scale)
    height = int(die[3] * options.scale)
    pixels = bytearray(b"\xff" * width * height * 3)

    def fill(x1, y1, x2, y2, colour):
        for y in range(max(0, int(y1 * options.scale)), min(height, int(y2 * options.scale) + 1)):
            row = height - 1 - y
            for x in range(max(0, int(x1 * options.scale)), min(width, int(x2 * options.scale) + 1)):
                pixels[(row * width + x) * 3:(row * width + x) * 3 + 3] = colour

    # macros in grey
    sizes = {}
    for entry in options.sizes:
        name, size = entry.split("=")
        sizes[name] = [float(value) for value in size.split("x")]
    for name, master, x, y, orientation in COMPONENT.findall(text):
        if master in sizes:
            w, h = sizes[master]
            if orientation in ("W", "E", "FW", "FE"):
                w, h = h, w
            fill(int(x) / dbu, int(y) / dbu, int(x) / dbu + w, int(y) / dbu + h, b"\xc8\xc8\xc8")

    # overflow per gcell edge, horizontal in red and vertical in blue, darker with more tracks short
    overflow = {}
    for kind, capacity, usage, congestion, x1, y1, x2, y2 in ITEM.findall(open(options.report).read()):
        key = (kind, float(x1), float(y1), float(x2), float(y2))
        overflow[key] = overflow.get(key, 0) + int(congestion)
    for (kind, x1, y1, x2, y2), tracks in overflow.items():
        shade = max(0, 230 - 40 * tracks)
        colour = bytes((255, shade, shade)) if kind == "Horizontal" else bytes((shade, shade, 255))
        fill(x1, y1, x2, y2, colour)

    write_png(options.output, width, height, pixels)
    print(f"congestion map: {len(overflow)} gcell edges over capacity, {sum(overflow.values())} tracks short")


if __name__ == "__main__":
    main()
