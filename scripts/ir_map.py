# Static drop map of a level from a sign-off ir folder, one panel a supply net
#   python3 scripts/ir_map.py IR_FOLDER DEF PNG [FULL_SCALE_MV]

import csv
import re
import struct
import sys
import zlib

import numpy

ir_folder, def_path, png_path = sys.argv[1:4]
full_scale = float(sys.argv[4]) if len(sys.argv) > 4 else 35.0
supply = 0.7
scale = 2  # pixels per um

# die and hardened blocks from the DEF
with open(def_path) as handle:
    text = handle.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
width = int(round((die[2] - die[0]) * scale)) + 1
height = int(round((die[3] - die[1]) * scale)) + 1

# Blocks are drawn as their outline filled with the drop at their supply node. Their size
# comes from the voltage file's node, which sits at the block's middle, and the DEF.
block_pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", re.M)
placements = {match.group(1): (match.group(2), float(match.group(3)) / units, float(match.group(4)) / units)
              for match in block_pattern.finditer(text)}


def panel(net):
    drop = numpy.full((height, width), numpy.nan)
    blocks = []
    with open(f"{ir_folder}/{net}.voltage.csv") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            value = (supply - volts if net == "VDD" else volts) * 1000.0
            x = float(row["X location"])
            y = float(row["Y location"])
            name = row["Instance"]
            if name in placements and placements[name][0] == "are_slice":
                left, bottom = placements[name][1:]
                blocks.append((left, bottom, 2 * (x - left), 2 * (y - bottom), value))
                continue
            column = int(round((x - die[0]) * scale))
            line = int(round((die[3] - y) * scale))
            if 0 <= column < width and 0 <= line < height:
                if numpy.isnan(drop[line, column]) or value > drop[line, column]:
                    drop[line, column] = value

    # spread the cells' nodes over the gaps between them
    for _ in range(3):
        padded = numpy.pad(drop, 1, constant_values=numpy.nan)
        stack = numpy.stack([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                             for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        filled = numpy.where(numpy.all(numpy.isnan(stack), axis=0), numpy.nan, numpy.nanmax(
            numpy.where(numpy.isnan(stack), -1.0, stack), axis=0))
        drop = numpy.where(numpy.isnan(drop), filled, drop)

    for left, bottom, block_width, block_height, value in blocks:
        x0 = int(round((left - die[0]) * scale))
        x1 = int(round((left + block_width - die[0]) * scale))
        y0 = int(round((die[3] - bottom - block_height) * scale))
        y1 = int(round((die[3] - bottom) * scale))
        drop[y0:y1, x0:x1] = value
        drop[y0:y1, x0] = numpy.nan
        drop[y0:y1, x1 - 1] = numpy.nan
        drop[y0, x0:x1] = numpy.nan
        drop[y1 - 1, x0:x1] = numpy.nan
    return drop


# blue, cyan, green, yellow, red from 0 to the full scale
stops = numpy.array([[0, 0, 160], [0, 190, 230], [40, 200, 60], [250, 220, 0], [220, 20, 20]], dtype=float)


def colour(drop):
    fraction = numpy.clip(numpy.nan_to_num(drop, nan=0.0) / full_scale, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(fraction).astype(int).clip(0, len(stops) - 2)
    weight = (fraction - low)[..., None]
    image = stops[low] * (1 - weight) + stops[low + 1] * weight
    image[numpy.isnan(drop)] = (255, 255, 255)
    return image.astype(numpy.uint8)


bar_height = 12
bar = numpy.tile(numpy.linspace(0.0, full_scale, width), (bar_height, 1))
gap = numpy.full((6, width), numpy.nan)
image = numpy.vstack([colour(panel("VDD")), colour(gap), colour(panel("VSS")), colour(gap), colour(bar)])


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


rows = b"".join(b"\x00" + line.tobytes() for line in image)
with open(png_path, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    handle.write(chunk(b"IEND", b""))
for net in ("VDD", "VSS"):
    print(f"ir_map: {net} panel, colour scale 0 to {full_scale:g} mV")
