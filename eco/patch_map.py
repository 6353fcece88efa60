#!/usr/bin/env python3
import re, struct, zlib, sys
# Cells of the ECO's routed database in grey, macros in green, the patch's cells in red and the router's
# markers in blue, at 5 pixels a micron.
cells, drc, out = sys.argv[1], sys.argv[2], sys.argv[3]
scale = 5.0 / 1000.0
W, H = 900, 860
img = [[(0, 0, 0)] * W for _ in range(H)]
def rect(x0, y0, x1, y1, color, fill=True):
    a, b = int(x0 * scale), int(x1 * scale)
    c, d = int(y0 * scale), int(y1 * scale)
    for y in range(max(0, c), min(H, d + 1)):
        for x in range(max(0, a), min(W, b + 1)):
            if fill or y in (c, d) or x in (a, b):
                img[H - 1 - y][x] = color
rows = [line.split() for line in open(cells)]
for kind, *box in rows:
    box = list(map(int, box))
    if kind == "macro":
        rect(*box, (60, 110, 60))
for kind, *box in rows:
    if kind == "cell":
        rect(*map(int, box), (95, 95, 95))
for kind, *box in rows:
    if kind == "patch":
        x0, y0, x1, y1 = map(int, box)
        rect(x0 - 150, y0 - 150, x1 + 150, y1 + 150, (230, 40, 40))
for x, y in re.findall(r"bbox = \(([\d.]+), ([\d.]+)\)", open(drc).read()):
    px, py = float(x) * 5, float(y) * 5
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            u, v = int(px) + dx, H - 1 - (int(py) + dy)
            if 0 <= u < W and 0 <= v < H:
                img[v][u] = (80, 170, 255)
raw = b"".join(b"\x00" + bytes(c for p in row for c in p) for row in img)
def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xffffffff)
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", W, H, 8, 2, 0, 0, 0)) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
open(out, "wb").write(png)
