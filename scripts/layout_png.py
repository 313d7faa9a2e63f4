"""Paints the shape list that layout_png.tcl writes into a small PNG."""
import struct
import sys
import zlib

WIDTH = int(sys.argv[3]) if len(sys.argv) > 3 else 400
COLOURS = {
    "die": (255, 255, 255),
    "blockage": (245, 215, 215),
    "macro": (150, 150, 160),
    "cell": (70, 110, 190),
    "flop": (40, 150, 90),
    "Metal5": (120, 190, 120),
    "TopMetal1": (225, 170, 60),
    "TopMetal2": (170, 110, 200),
    "pin": (220, 30, 30),
    "eco_cell": (240, 120, 0),
    "eco_wire": (220, 20, 60),
}
ORDER = ["die", "blockage", "macro", "cell", "flop", "Metal5", "TopMetal1", "TopMetal2", "pin", "eco_cell", "eco_wire"]
# Grid straps are drawn faint, so the cells and macros below them still show.
BLEND = {"Metal5": 0.25, "TopMetal1": 0.35, "TopMetal2": 0.35}


def main(shapes_file, png_file):
    shapes = []
    with open(shapes_file) as handle:
        for line in handle:
            kind, *numbers = line.split()
            shapes.append((kind, [float(number) for number in numbers]))
    die = next(box for kind, box in shapes if kind == "die")
    scale = WIDTH / (die[2] - die[0])
    height = max(1, int((die[3] - die[1]) * scale))
    image = [[(255, 255, 255)] * WIDTH for _ in range(height)]

    for kind in ORDER:
        colour = COLOURS[kind]
        blend = BLEND.get(kind, 1.0)
        for shape_kind, (x1, y1, x2, y2) in shapes:
            if shape_kind != kind:
                continue
            if kind == "die":
                continue
            if x2 < die[0] or x1 > die[2] or y2 < die[1] or y1 > die[3]:
                continue
            left = max(0, int((x1 - die[0]) * scale))
            right = min(WIDTH - 1, max(left, int((x2 - die[0]) * scale)))
            top = max(0, height - 1 - int((y2 - die[1]) * scale))
            bottom = min(height - 1, max(top, height - 1 - int((y1 - die[1]) * scale)))
            if kind == "pin":
                left, right = max(0, left - 1), min(WIDTH - 1, right + 1)
                top, bottom = max(0, top - 1), min(height - 1, bottom + 1)
            for row in range(top, bottom + 1):
                line = image[row]
                for column in range(left, right + 1):
                    if blend < 1.0:
                        old = line[column]
                        line[column] = tuple(int(o + (c - o) * blend) for o, c in zip(old, colour))
                    else:
                        line[column] = colour

    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in image)

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(png_file, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
