"""Draw a placed database as a small PNG: logic cells as density, SRAMs and partitions as filled boxes."""
import argparse
import struct
import zlib

import numpy as np
import odb

WHITE = np.array([255, 255, 255], dtype=float)
CELLS = np.array([39, 78, 19], dtype=float)
SRAM_FILL, SRAM_EDGE = (246, 178, 107), (180, 95, 6)
PARTITION_FILL, PARTITION_EDGE = (207, 226, 243), (31, 78, 121)
OUTLINE = (0, 0, 0)

parser = argparse.ArgumentParser()
parser.add_argument("odb_file")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=800)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb_file)
block = db.getChip().getBlock()
die = block.getDieArea()
per_um = block.getDbUnitsPerMicron()
scale = args.width / die.dx()
height = max(1, round(die.dy() * scale))


def pixels(box):
    """Pixel columns and rows covered by an instance, with row 0 at the north edge."""
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int(round((box.xMax() - die.xMin()) * scale)))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int(round((die.yMax() - box.yMin()) * scale)))
    return slice(x0, min(x1, args.width)), slice(y0, min(y1, height))


# CELL DENSITY
# Each logic cell adds its area to the pixel under its centre. Taps and fill are left out.
area = np.zeros((height, args.width))
pixel_area = (1.0 / scale) ** 2
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
        continue
    if master.getType() != "CORE" or not inst.isPlaced():
        continue
    box = inst.getBBox()
    column = min(args.width - 1, int(((box.xMin() + box.xMax()) / 2 - die.xMin()) * scale))
    row = min(height - 1, int((die.yMax() - (box.yMin() + box.yMax()) / 2) * scale))
    area[row, column] += box.getDX() * box.getDY()
# Utilization is averaged over a window of about 3 um, since one pixel holds only one or two rows.
window = 5
padded = np.pad(area, window // 2, mode="edge")
summed = padded.cumsum(0).cumsum(1)
summed = np.pad(summed, ((1, 0), (1, 0)))
local = (summed[window:, window:] - summed[:-window, window:] - summed[window:, :-window]
         + summed[:-window, :-window]) / (window * window)
density = (np.round(np.clip(local / pixel_area, 0.0, 1.0) * 8) / 8)[..., None]  # 8 shades keep the file small
image = WHITE * (1.0 - density) + CELLS * density

# MACROS
for inst in macros:
    columns, rows = pixels(inst.getBBox())
    partition = inst.getMaster().getName() == "tributary"
    fill, edge = (PARTITION_FILL, PARTITION_EDGE) if partition else (SRAM_FILL, SRAM_EDGE)
    image[rows, columns] = fill
    image[rows.start, columns] = edge
    image[rows.stop - 1, columns] = edge
    image[rows, columns.start] = edge
    image[rows, columns.stop - 1] = edge
image[0, :] = image[-1, :] = OUTLINE
image[:, 0] = image[:, -1] = OUTLINE

# PNG
raw = b"".join(b"\x00" + row.tobytes() for row in image.round().astype(np.uint8))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(args.png, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", args.width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"{args.png}: {args.width} x {height} px, {len(macros)} macros, {per_um} units/um")
