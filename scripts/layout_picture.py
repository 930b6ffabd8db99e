"""Draws a placed or routed database as a small PNG: macros, standard cells by kind, pins.

Run as: openroad -python -exit scripts/layout_picture.py DATABASE PICTURE
"""

import struct
import sys
import zlib

import numpy
import odb

SCALE = 3.0  # pixels per micron

COLOURS = {
    "background": (255, 255, 255),
    "core": (236, 236, 236),
    "logic": (120, 150, 200),
    "flop": (40, 70, 150),
    "clock": (200, 60, 40),
    "filler": (236, 236, 236),
    "macro": (90, 90, 90),
    "macro_pin": (250, 190, 30),
    "pin": (200, 0, 0),
}


def kind_of(master):
    name = master.getName()
    if master.isBlock():
        return "macro"
    if name.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "filler"
    if name.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "flop"
    if name.startswith(("ICG", "CKINV")) or name.startswith("BUFx12f"):
        return "clock"
    return "logic"


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main(database, picture):
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    per_micron = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(die.dx() / per_micron * SCALE) + 1
    height = int(die.dy() / per_micron * SCALE) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = COLOURS["background"]

    def paint(box, colour, grow=0):
        x0 = int(box.xMin() / per_micron * SCALE) - grow
        x1 = int(box.xMax() / per_micron * SCALE) + grow
        y0 = int(box.yMin() / per_micron * SCALE) - grow
        y1 = int(box.yMax() / per_micron * SCALE) + grow
        x0, y0 = max(x0, 0), max(y0, 0)
        x1, y1 = min(max(x1, x0 + 1), width), min(max(y1, y0 + 1), height)
        image[height - y1:height - y0, x0:x1] = colour

    paint(block.getCoreArea(), COLOURS["core"])
    macros = []
    for inst in block.getInsts():
        kind = kind_of(inst.getMaster())
        if kind == "macro":
            macros.append(inst)
        elif kind != "filler" and inst.isPlaced():
            paint(inst.getBBox(), COLOURS[kind])
    for inst in macros:
        paint(inst.getBBox(), COLOURS["macro"])
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            found, x, y = iterm.getAvgXY()
            if found:
                paint(odb.Rect(x, y, x, y), COLOURS["macro_pin"], 0)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                paint(box, COLOURS["pin"], 1)
    write_png(picture, image)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
