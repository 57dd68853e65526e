"""Small PNG of a placed or routed database: macros, and cells coloured by the unit they belong to.

Run with: openroad -python -exit scripts/layout_png.py DATABASE.odb OUT.png [WIDTH]
"""

import struct
import sys
import zlib

import odb

PALETTE = [
    (230, 80, 70), (80, 190, 90), (240, 200, 60), (200, 90, 220), (70, 200, 210),
    (250, 140, 50), (160, 160, 250), (180, 220, 120), (250, 120, 170), (150, 110, 80),
]
MACRO = (45, 75, 140)
OTHER = (120, 120, 120)
BACKGROUND = (0, 0, 0)


def unit_of(name):
    """The first level of hierarchy in a flat instance name, generate indices kept."""
    head = name.replace("\\", "").split(".")[0].split("/")[0]
    return head if "." in name.replace("\\", "") or "/" in name else None


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    database, out = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = width / die.dx()
    height = max(1, int(die.dy() * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    colours = {}
    legend = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            colour = MACRO
        elif master.isFiller() or master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER"):
            continue
        else:
            unit = unit_of(inst.getName())
            if unit is None:
                colour = OTHER
            else:
                if unit not in colours:
                    colours[unit] = PALETTE[len(colours) % len(PALETTE)]
                    legend.append(unit)
                colour = colours[unit]
        box = inst.getBBox()
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
        y0 = int((die.yMax() - box.yMax()) * scale)
        y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
        for y in range(max(0, y0), min(height, y1)):
            row = y * width
            for x in range(max(0, x0), min(width, x1)):
                pixels[3 * (row + x):3 * (row + x) + 3] = bytes(colour)

    # Outline
    for x in range(width):
        pixels[3 * x:3 * x + 3] = b"\xc8\xc8\xc8"
        pixels[3 * ((height - 1) * width + x):3 * ((height - 1) * width + x) + 3] = b"\xc8\xc8\xc8"
    for y in range(height):
        pixels[3 * y * width:3 * y * width + 3] = b"\xc8\xc8\xc8"
        pixels[3 * (y * width + width - 1):3 * (y * width + width - 1) + 3] = b"\xc8\xc8\xc8"

    write_png(out, width, height, pixels)
    for unit in legend:
        print(f"{unit}: rgb{colours[unit]}")
    print(f"wrote {out} ({width} x {height})")


main()
