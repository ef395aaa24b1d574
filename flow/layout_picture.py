#!/usr/bin/env python3
# =============================================================================
# layout_picture.py  --  PNG of the placed cells by module
# =============================================================================
import json
import struct
import sys
import zlib

PALETTE = [(31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189),
           (140, 86, 75), (227, 119, 194), (127, 127, 127), (188, 189, 34), (23, 190, 207),
           (0, 0, 128), (128, 0, 0), (0, 128, 128), (128, 128, 0)]
SCALE = 4


def write_png(path, width, height, pixels):
    raw = b"".join(b"\0" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: layout_picture.py FACTS.json CELLS.tsv OUT.png")
    with open(sys.argv[1]) as handle:
        facts = json.load(handle)
    die = facts["die"]
    width, height = int(die[2] * SCALE) + 1, int(die[3] * SCALE) + 1
    pixels = [[255] * (3 * width) for _ in range(height)]

    def fill(box, colour):
        x0, y0 = max(0, int(box[0] * SCALE)), max(0, int(box[1] * SCALE))
        x1, y1 = min(width - 1, int(box[2] * SCALE)), min(height - 1, int(box[3] * SCALE))
        for y in range(y0, max(y0, y1) + 1):
            row = pixels[height - 1 - y]
            for x in range(x0, max(x0, x1) + 1):
                row[3 * x:3 * x + 3] = colour

    colours = {}
    with open(sys.argv[2]) as handle:
        for line in handle:
            kind, x0, y0, x1, y1, module = line.rstrip("\n").split("\t")
            box = [float(x0), float(y0), float(x1), float(y1)]
            if kind == "filler":
                continue
            if kind == "macro":
                fill(box, (200, 200, 200))
                for x0, y0, x1, y1 in ([box[0], box[1], box[2], box[1]], [box[0], box[3], box[2], box[3]],
                                       [box[0], box[1], box[0], box[3]], [box[2], box[1], box[2], box[3]]):
                    fill([x0, y0, x1, y1], (60, 60, 60))
            else:
                colour = colours.setdefault(module, PALETTE[len(colours) % len(PALETTE)])
                fill(box, colour)
    for pin in facts["pins"]:
        if pin["box"]:
            x = (pin["box"][0] + pin["box"][2]) / 2
            y = (pin["box"][1] + pin["box"][3]) / 2
            fill([x - 0.3, y - 0.3, x + 0.3, y + 0.3], (0, 0, 0))
    core = facts["core"]
    for x0, y0, x1, y1 in ([core[0], core[1], core[2], core[1]], [core[0], core[3], core[2], core[3]],
                           [core[0], core[1], core[0], core[3]], [core[2], core[1], core[2], core[3]]):
        fill([x0, y0, x1, y1], (0, 0, 0))
    write_png(sys.argv[3], width, height, pixels)
    for module, colour in colours.items():
        print(f"{module:28s} rgb{colour}")


if __name__ == "__main__":
    main()
