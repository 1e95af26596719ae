# ---------------------------------------------------------------------------
# picture_draw.py  Draws instance boxes into a small PNG
# ---------------------------------------------------------------------------

import struct
import sys
import zlib

boxes_path, png_path, width_px = sys.argv[1], sys.argv[2], int(sys.argv[3])

rows = [line.split() for line in open(boxes_path)]
die = [float(value) for value in rows[0][1:5]]
scale = width_px / (die[2] - die[0])
width = width_px
height = int((die[3] - die[1]) * scale) + 1
image = [bytearray([16, 16, 24] * width) for _ in range(height)]

# Fixed colours for the usual groups, a hashed one for the rest
fixed = {"macro": (150, 210, 130), "tap": (70, 70, 80), "pin": (250, 180, 30)}
palette = [(200, 90, 70), (90, 140, 220), (220, 200, 90), (170, 110, 200),
           (90, 200, 190), (230, 140, 60), (160, 160, 170), (120, 200, 90)]


def colour(kind):
    if kind in fixed:
        return fixed[kind]
    return palette[sum(kind.encode()) % len(palette)]


def fill(x0, y0, x1, y1, rgb):
    left = int((x0 - die[0]) * scale)
    right = max(left + 1, int((x1 - die[0]) * scale))
    bottom = int((y0 - die[1]) * scale)
    top = max(bottom + 1, int((y1 - die[1]) * scale))
    for y in range(max(0, bottom), min(height, top)):
        line = image[height - 1 - y]
        for x in range(max(0, left), min(width, right)):
            line[3 * x:3 * x + 3] = bytes(rgb)


order = {"macro": 0, "tap": 1, "pin": 3}
for kind, *coordinates in sorted(rows[1:], key=lambda row: order.get(row[0], 2)):
    x0, y0, x1, y1 = (float(value) for value in coordinates)
    fill(x0, y0, x1, y1, colour(kind))


def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(line) for line in image)
header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
with open(png_path, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
