# Layout picture with the cells coloured by unit, or of the routing
# Usage: python3 scripts/layout_picture.py [--routed] CELLS.txt PICTURE.png (CELLS.txt from flow/picture.tcl)
import struct
import sys
import zlib

import numpy

SCALE = 6
UNIT_COLOURS = {
    "u_adc_input": (230, 159, 0),
    "u_input_buffer": (230, 159, 0),
    "u_fft": (86, 180, 233),
    "u_bin_quant": (0, 0, 0),
    "u_bin_buffer": (0, 158, 115),
    "u_real_split": (240, 228, 66),
    "u_ifft": (0, 114, 178),
    "u_output_buffer": (0, 158, 115),
    "u_nco_rotator": (213, 94, 0),
    "u_tracking_loop": (204, 121, 167),
    "u_reg_ring": (120, 60, 160),
}
OTHER = (170, 170, 170)
MACRO = (60, 60, 60)
TAP = (225, 225, 225)

# Routed picture, with each layer's colour and the opacity of one wire across a pixel
ROUTED_WIDTH = 800
LAYERS = {
    "M2": ((86, 180, 233), 0.08),
    "M3": ((0, 158, 115), 0.08),
    "M4": ((230, 159, 0), 0.15),
    "M5": ((213, 94, 0), 0.35),
    "M6": ((170, 60, 150), 0.6),
    "M7": ((0, 90, 200), 0.9),
}

# Blur the dense lower layers into a wash, because single M2 and M3 wires are far below a pixel
SMOOTHED = ("M2", "M3")


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def draw_routed(records, picture_path):
    die = [float(value) for value in records[0][1:5]]
    core = [float(value) for value in records[1][1:5]]
    scale = ROUTED_WIDTH / (die[2] - die[0])
    width = ROUTED_WIDTH
    height = int(round((die[3] - die[1]) * scale))
    image = numpy.full((height, width, 3), 255.0)

    # Blend a colour into the picture with a per-pixel opacity
    def blend(colour, alpha):
        alpha = alpha[:, :, None]
        image[:] = image * (1 - alpha) + numpy.array(colour, dtype=float) * alpha

    # Pixel rows and columns of a box in um
    def pixels(box):
        x0 = int((box[0] - die[0]) * scale)
        x1 = max(x0 + 1, int(round((box[2] - die[0]) * scale)))
        y0 = int((box[1] - die[1]) * scale)
        y1 = max(y0 + 1, int(round((box[3] - die[1]) * scale)))
        return slice(max(0, height - y1), height - y0), slice(x0, x1)

    # Shade the standard cells faintly
    occupied = numpy.zeros((height, width))
    macros = []
    for record in records[2:]:
        if record[0] in ("cell", "tap"):
            occupied[pixels([float(value) for value in record[2:6]])] = 1
        elif record[0] == "macro":
            macros.append([float(value) for value in record[2:6]])
    blend((200, 200, 200), occupied * 0.35)

    # Fill the macros before the wires that cross them
    for box in macros:
        rows, columns = pixels(box)
        image[rows, columns] = (235, 235, 235)

    # Count the wires across each pixel, layer by layer, by sampling every segment at half a pixel
    wires = {}
    for record in records[2:]:
        if record[0] == "wire" and record[1] in LAYERS:
            wires.setdefault(record[1], []).append([float(value) for value in record[2:6]])
    counts = {}
    for layer, (colour, opacity) in LAYERS.items():
        segments = numpy.array(wires.get(layer, []), dtype=float).reshape(-1, 4)
        starts = (segments[:, 0:2] - die[0:2]) * scale
        ends = (segments[:, 2:4] - die[0:2]) * scale
        lengths = numpy.hypot(*(ends - starts).T)
        samples = numpy.maximum(1, numpy.ceil(lengths / 0.5)).astype(int)
        owner = numpy.repeat(numpy.arange(len(segments)), samples)
        offset = numpy.arange(owner.size) - numpy.repeat(numpy.cumsum(samples) - samples, samples)
        fraction = (offset + 0.5) / samples[owner]
        points = starts[owner] + (ends[owner] - starts[owner]) * fraction[:, None]
        weight = lengths[owner] / samples[owner]
        columns = numpy.clip(points[:, 0].astype(int), 0, width - 1)
        rows = numpy.clip(height - 1 - points[:, 1].astype(int), 0, height - 1)
        count = numpy.zeros((height, width))
        numpy.add.at(count, (rows, columns), weight)
        counts[layer] = (len(segments), float(lengths.sum()) / scale)
        if layer in SMOOTHED:
            padded = numpy.pad(count, 1, mode="edge")
            count = sum(padded[row:row + height, column:column + width] for row in range(3) for column in range(3)) / 9
        blend(colour, 1 - (1 - opacity) ** count)

    # Outline the macros, the core and the die
    def outline(box, colour, thickness):
        rows, columns = pixels(box)
        image[rows.start:rows.start + thickness, columns] = colour
        image[rows.stop - thickness:rows.stop, columns] = colour
        image[rows, columns.start:columns.start + thickness] = colour
        image[rows, columns.stop - thickness:columns.stop] = colour
    for box in macros:
        outline(box, (40, 40, 40), 2)
    outline(core, (120, 120, 120), 1)
    outline(die, (0, 0, 0), 2)

    # Round the colours to steps of 16 to keep the file small
    write_png(picture_path, (numpy.round(image / 16) * 16).clip(0, 255).astype(numpy.uint8))
    for layer, (segments, length) in counts.items():
        print("layout_picture: %s %d segments, %.0f um" % (layer, segments, length))
    print("layout_picture: %d macros, %d x %d pixels, wrote %s" % (len(macros), width, height, picture_path))


def main():
    if sys.argv[1] == "--routed":
        draw_routed([line.split() for line in open(sys.argv[2])], sys.argv[3])
        return
    cells_path, picture_path = sys.argv[1], sys.argv[2]
    records = [line.split() for line in open(cells_path)]
    die = [float(value) for value in records[0][1:5]]
    core = [float(value) for value in records[1][1:5]]
    width = int(round((die[2] - die[0]) * SCALE))
    height = int(round((die[3] - die[1]) * SCALE))
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    # Draw the box of one instance
    def fill(box, colour):
        x0 = int((box[0] - die[0]) * SCALE)
        x1 = max(x0 + 1, int((box[2] - die[0]) * SCALE))
        y0 = int((box[1] - die[1]) * SCALE)
        y1 = max(y0 + 1, int((box[3] - die[1]) * SCALE))
        image[height - y1:height - y0, x0:x1] = colour

    # Give each synthesized gate the unit of the nearest register, spreading over shared nets
    unit_of = {}
    net_members = {}
    for index, record in enumerate(records[2:]):
        name = record[1]
        unit_of[index] = next((unit for unit in UNIT_COLOURS if name.startswith(unit + ".")), None)
        for net in (record[6].split(",") if len(record) > 6 and record[6] else []):
            net_members.setdefault(net, []).append(index)
    frontier = [index for index, unit in unit_of.items() if unit]
    while frontier:
        reached = []
        for index in frontier:
            record = records[2 + index]
            for net in (record[6].split(",") if len(record) > 6 and record[6] else []):
                for other in net_members[net]:
                    if unit_of[other] is None:
                        unit_of[other] = unit_of[index]
                        reached.append(other)
        frontier = reached

    counts = {"cell": 0, "tap": 0, "macro": 0}
    for kind in ("tap", "cell", "macro"):
        for index, record in enumerate(records[2:]):
            if record[0] != kind:
                continue
            box = [float(value) for value in record[2:6]]
            colour = {"tap": TAP, "macro": MACRO}.get(kind) or UNIT_COLOURS.get(unit_of[index], OTHER)
            fill(box, colour)
            counts[kind] += 1

    # Outline the core
    for x in (core[0], core[2]):
        fill((x - 0.1, core[1], x + 0.1, core[3]), (0, 0, 0))
    for y in (core[1], core[3]):
        fill((core[0], y - 0.1, core[2], y + 0.1), (0, 0, 0))
    write_png(picture_path, image)
    print("layout_picture: %d cells, %d taps, %d macros, %d x %d pixels, wrote %s" %
          (counts["cell"], counts["tap"], counts["macro"], width, height, picture_path))


if __name__ == "__main__":
    main()
