import os
import re
import struct
import zlib

# Draws a placed DEF as a small PNG: macros and hardened blocks in grey with
# a dark frame, standard cells in blue, the die outline and any placement
# blockage (the monitor keep-out) in red. Sizes come from the LEF files.
sizes = {}
blocks = set()
for path in os.environ["LEF_FILES"].split():
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif words[0] == "CLASS" and name and words[1] == "BLOCK":
                blocks.add(name)
            elif words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))

with open(os.environ["DEF_FILE"]) as handle:
    text = handle.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"- \S+ (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components)
blockages = []
if "\nBLOCKAGES" in text:
    section = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
    for match in re.finditer(r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section):
        blockages.append([int(value) / units for value in match.groups()])

width = int(os.environ.get("IMAGE_WIDTH", "640"))
scale = width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1
pixels = bytearray(b"\xff\xff\xff" * width * height)


def fill(x0, y0, x1, y1, colour, frame=None):
    left = max(0, int((x0 - die[0]) * scale))
    right = min(width - 1, int((x1 - die[0]) * scale))
    top = max(0, height - 1 - int((y1 - die[1]) * scale))
    bottom = min(height - 1, height - 1 - int((y0 - die[1]) * scale))
    for row in range(top, bottom + 1):
        for column in range(left, right + 1):
            edge = row in (top, bottom) or column in (left, right)
            offset = 3 * (row * width + column)
            pixels[offset:offset + 3] = bytes(frame if frame and edge else colour)


for master, x, y, orient in placed:
    if master not in sizes:
        continue
    w, h = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        w, h = h, w
    x0 = int(x) / units
    y0 = int(y) / units
    if master in blocks:
        fill(x0, y0, x0 + w, y0 + h, (200, 204, 212), (60, 64, 80))
    elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
        fill(x0, y0, x0 + w, y0 + h, (40, 80, 160))
for x0, y0, x1, y1 in blockages:
    fill(x0, y0, x1, y1, (230, 60, 60))
for column in range(width):
    for row in (0, height - 1):
        pixels[3 * (row * width + column):3 * (row * width + column) + 3] = b"\x00\x00\x00"
for row in range(height):
    for column in (0, width - 1):
        pixels[3 * (row * width + column):3 * (row * width + column) + 3] = b"\x00\x00\x00"


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(pixels[3 * row * width:3 * (row + 1) * width]) for row in range(height))
with open(os.environ["IMAGE_FILE"], "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
