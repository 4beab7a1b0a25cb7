# Global route report: detoured nets, overflow edges by region and layer, and a picture of the
# guides' use of each layer.
# Run as: openroad -python -exit -no_splash scripts/route_report.py DB CONGESTION_RPT GRT_LOG OUT_DIR
import os
import re
import sys
import zlib
import struct
import collections

import odb

db_file, congestion_file, log_file, out_dir = sys.argv[1:5]
failures = []

db = odb.dbDatabase.create()
odb.read_db(db, db_file)
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()

# Gcell size and tracks per gcell, after the layer adjustments of the global route
ADJUSTMENT = {"met1": 0.55, "met2": 0.25, "met3": 0.05, "met4": 0.05}
LAYERS = list(ADJUSTMENT)
DETOUR_LENGTH = 1000.0
DETOUR_RATIO = 1.5

tech = db.getTech()
pitch = {name: tech.findLayer(name).getPitch() / micron for name in LAYERS}
log_text = open(log_file).read()
gcell_match = re.search(r"Tile size: (\d+)", log_text)
gcell = int(gcell_match.group(1)) / micron if gcell_match else 15 * pitch["met2"]
columns = int(die.xMax() / micron / gcell) + 1
rows = int(die.yMax() / micron / gcell) + 1
tracks = {name: gcell / pitch[name] * (1 - ADJUSTMENT[name]) for name in LAYERS}
horizontal = {name: tech.findLayer(name).getDirection() == "HORIZONTAL" for name in LAYERS}

# Macros and their names in the floorplan
MACRO_NAMES = [
    (r"g_channel\\?\[(\d)\\?\]\.u_channel/u_nco/u_sine_table", "sine table {}"),
    (r"g_channel\\?\[(\d)\\?\]\.u_channel/u_cfir/u_delay_line", "delay line {}"),
    (r"u_coefficient_sram", "coefficient SRAM"),
    (r"u_segment_sram", "segment SRAM"),
    (r"u_packet_fifo", "packet FIFO"),
]


def macro_name(inst_name):
    for pattern, name in MACRO_NAMES:
        match = re.match(pattern, inst_name)
        if match:
            return name.format(*match.groups())
    return inst_name


macros = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        macros.append((macro_name(inst.getName()), box.xMin() / micron, box.yMin() / micron,
                       box.xMax() / micron, box.yMax() / micron))
if not macros:
    failures.append("no macros in the database")
macros.sort(key=lambda macro: (macro[2], macro[1]))
middle_y = (die.yMin() + die.yMax()) / 2 / micron
north_row = [m for m in macros if m[2] > middle_y]
south_row = [m for m in macros if m[4] < middle_y]
band_macros = [m for m in macros if m not in north_row and m not in south_row]


def gaps(row):
    ordered = sorted(row, key=lambda macro: macro[1])
    return [(left, right) for left, right in zip(ordered, ordered[1:])]


def region(x, y):
    for name, xl, yl, xh, yh in macros:
        near = xl - gcell <= x <= xh + gcell and yl - gcell <= y <= yh + gcell
        if near:
            if y >= yh - gcell:
                return f"north edge of {name}"
            if y <= yl + gcell:
                return f"south edge of {name}"
            if x >= xh - gcell:
                return f"east edge of {name}"
            if x <= xl + gcell:
                return f"west edge of {name}"
            return f"over {name}"
    for label, row in (("north row", north_row), ("south row", south_row)):
        if not row:
            continue
        low = min(m[2] for m in row)
        high = max(m[4] for m in row)
        if y > high:
            if label == "north row":
                return "outer row north"
            continue
        if y < low:
            if label == "south row":
                return "outer row south"
            continue
        ordered = sorted(row, key=lambda macro: macro[1])
        if x < ordered[0][1]:
            return f"{label}, west of {ordered[0][0]}"
        if x > ordered[-1][3]:
            return f"{label}, east of {ordered[-1][0]}"
        for left, right in gaps(row):
            if left[3] <= x <= right[1]:
                return f"{label}, between {left[0]} and {right[0]}"
    for name, xl, yl, xh, yh in band_macros:
        if x < xl:
            return "band, west"
        if x > xh:
            return "band, east"
        return "band, strip north of " + name if y > yh else "band, strip south of " + name
    return "band"


# Guides of every routed net: use of each layer by gcell, and the detoured signal nets
usage = {name: [0] * (columns * rows) for name in LAYERS}
detours = []
nets_with_guides = 0
for net in block.getNets():
    guides = net.getGuides()
    if not guides:
        continue
    nets_with_guides += 1
    length = 0.0
    layer_length = collections.Counter()
    guide_boxes = []
    for guide in guides:
        layer = guide.getLayer().getName()
        box = guide.getBox()
        xl, yl, xh, yh = (box.xMin() / micron, box.yMin() / micron, box.xMax() / micron, box.yMax() / micron)
        guide_boxes.append((xl, yl, xh, yh))
        piece = max(xh - xl, yh - yl) - gcell
        length += piece
        layer_length[layer] += piece
        if layer in usage:
            first_column = int(round(xl / gcell))
            last_column = min(columns, int(round(xh / gcell)))
            first_row = int(round(yl / gcell))
            last_row = min(rows, int(round(yh / gcell)))
            if horizontal[layer]:
                for row in range(first_row, last_row):
                    for column in range(first_column, last_column - 1):
                        usage[layer][row * columns + column] += 1
            else:
                for column in range(first_column, last_column):
                    for row in range(first_row, last_row - 1):
                        usage[layer][row * columns + column] += 1
    if net.getSigType() != "SIGNAL" or length <= DETOUR_LENGTH:
        continue
    points = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        points.append(((box.xMin() + box.xMax()) / 2 / micron, (box.yMin() + box.yMax()) / 2 / micron))
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        points.append(((box.xMin() + box.xMax()) / 2 / micron, (box.yMin() + box.yMax()) / 2 / micron))
    if not points:
        continue
    pxl = min(p[0] for p in points)
    pxh = max(p[0] for p in points)
    pyl = min(p[1] for p in points)
    pyh = max(p[1] for p in points)
    half_perimeter = (pxh - pxl) + (pyh - pyl)
    if length <= DETOUR_RATIO * max(half_perimeter, gcell):
        continue

    # Farthest point of the guides outside the pins' box
    far = (0.0, (pxl + pxh) / 2, (pyl + pyh) / 2)
    for xl, yl, xh, yh in guide_boxes:
        for x, y in ((xl, yl), (xl, yh), (xh, yl), (xh, yh)):
            outside = max(pxl - x, 0, x - pxh) + max(pyl - y, 0, y - pyh)
            if outside > far[0]:
                far = (outside, x, y)
    detours.append((net.getName(), len(points), half_perimeter, length, layer_length, far))

if nets_with_guides == 0:
    failures.append("no route guides in the database")

# Overflow edges of the global route, by region and by the layer that their nets' guides use there
marker_pattern = re.compile(
    r"violation type: (\w+) congestion\n\s*srcs: (.*)\n\s*comment: capacity:(\d+) usage:(\d+) overflow:(\d+)\n"
    r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)(?: on Layer (\S+))?")
# The router writes no congestion report when its route ends without overflow, which the final
# tables below must then show
try:
    congestion_text = open(congestion_file).read()
    congestion_missing = None
except OSError as error:
    congestion_text = ""
    congestion_missing = error
markers = marker_pattern.findall(congestion_text)
if congestion_text.count("violation type:") != len(markers):
    failures.append(f"congestion report: {congestion_text.count('violation type:')} markers, {len(markers)} read")

# Overflow by layer in each of the route's final tables: the main route first, then each reroute
tables = []
for part in log_text.split("Final congestion report")[1:]:
    table = {}
    for layer, total in re.findall(r"^(met\d)\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)", part, re.M)[:len(LAYERS)]:
        table[layer] = int(total)
    if set(table) != set(LAYERS):
        failures.append(f"global route log: a final congestion table without {sorted(set(LAYERS) - set(table))}")
    tables.append(table)
if not tables:
    failures.append("global route log: no final congestion report")
main_total = sum(tables[0].values()) if tables else 0
if congestion_missing and main_total > 0:
    failures.append(f"congestion report: {congestion_missing}")
# The router lists each edge by its tracks summed over the layers ("on Layer -"), and it can list
# one there while its final table by layer shows no overflow (make-signoff-9: 19 nets on 18 tracks
# at the core's east edge). Such edges are reported apart; an edge on a named layer contradicts
# the table. A stale report is kept out by the global route wrapper, which deletes the report
# before the main route and copies it as the route ends.
flat_markers = [marker for marker in markers if marker[9] == "-"]
if main_total == 0 and len(flat_markers) < len(markers):
    failures.append(f"congestion report: {len(markers) - len(flat_markers)} edges on a layer, but the main route ended without overflow")
if main_total > 0 and not markers:
    failures.append(f"congestion report: no edges, but the main route ended with {main_total} overflow")

# The incremental reroutes after repair write the edges that they keep to a report of their own,
# beside the main route's, and none when they end without overflow
reroute_file = os.path.join(os.path.dirname(congestion_file), "congestion_reroute.rpt")
reroute_edges = 0
if os.path.exists(reroute_file):
    reroute_text = open(reroute_file).read()
    reroute_edges = len(marker_pattern.findall(reroute_text))
    if reroute_text.count("violation type:") != reroute_edges:
        failures.append(f"reroute congestion report: {reroute_text.count('violation type:')} markers, {reroute_edges} read")

by_region = collections.Counter()
by_region_layer = collections.Counter()
marked = []
for kind, sources, capacity, used, overflow, xl, yl, xh, yh, layer_name in markers:
    xl, yl, xh, yh = map(float, (xl, yl, xh, yh))
    direction_layers = ["met1", "met3"] if kind == "Horizontal" else ["met2", "met4"]
    layer_votes = collections.Counter()
    for source in sources.split():
        net = block.findNet(source[4:].replace("\\", "")) if source.startswith("net:") else None
        if net is None:
            continue
        for guide in net.getGuides():
            name = guide.getLayer().getName()
            box = guide.getBox()
            if name in direction_layers and box.xMin() / micron < xh and box.xMax() / micron > xl \
                    and box.yMin() / micron < yh and box.yMax() / micron > yl:
                layer_votes[name] += 1
    layer = layer_votes.most_common(1)[0][0] if layer_votes else direction_layers[0] + "?"
    place = region((xl + xh) / 2, (yl + yh) / 2)
    by_region[place] += int(overflow)
    by_region_layer[(place, layer)] += int(overflow)
    marked.append(((xl + xh) / 2, (yl + yh) / 2, layer.rstrip("?")))

# Reports
with open(f"{out_dir}/detours.rpt", "w") as report:
    report.write(f"route_report: {len(detours)} detoured signal nets in {db_file} "
                 f"(guides over {DETOUR_LENGTH:.0f} um and over {DETOUR_RATIO} times the pins' half-perimeter)\n")
    report.write(f"{'net':60} {'pins':>5} {'hpwl um':>9} {'guides um':>10} {'ratio':>6}  layers (um)  farthest point\n")
    for name, pins, half_perimeter, length, layer_length, far in sorted(detours, key=lambda d: -d[3]):
        layers = " ".join(f"{layer}:{value:.0f}" for layer, value in sorted(layer_length.items()) if value > 0)
        if far[0] <= 2 * gcell:
            place = f"within the pins' box, a tree of {pins} pins"
        else:
            place = f"{far[0]:.0f} um out at ({far[1]:.0f}, {far[2]:.0f}), {region(far[1], far[2])}"
        report.write(f"{name:60} {pins:5d} {half_perimeter:9.0f} {length:10.0f} {length / max(half_perimeter, gcell):6.2f}"
                     f"  {layers}  {place}\n")

with open(f"{out_dir}/overflow.rpt", "w") as report:
    total = sum(int(marker[4]) for marker in markers)
    report.write(f"route_report: {total} overflow on {len(markers)} gcell edges in {congestion_file}\n")
    for index, table in enumerate(tables):
        label = "main route" if index == 0 else f"reroute {index}"
        report.write(f"{label}, overflow by layer from the global route's final table: "
                     + ", ".join(f"{layer} {value}" for layer, value in sorted(table.items())) + "\n")
    report.write("layer of each edge: the layer of its direction on which most of its nets' guides lie in the gcell, or\n"
                 "the lower one, with ?, where none of them has a guide there on either layer of that direction\n")
    report.write(f"{'region':60} {'layer':6} {'overflow':>8}\n")
    for (place, layer), value in sorted(by_region_layer.items(), key=lambda item: (-by_region[item[0][0]], item[0])):
        report.write(f"{place:60} {layer:6} {value:8d}\n")


# Picture: one panel for each layer (met1 and met2 above, met3 and met4 below). Each gcell shows
# the guides that cross its edge in the layer's direction over the edge's tracks after adjustment,
# from white through yellow to red at full use, with macros in grey and overflow edges in black.
def colour(ratio):
    if ratio <= 0:
        return (255, 255, 255)
    if ratio < 0.5:
        return (255, 255, int(255 - 300 * ratio))
    if ratio < 1.0:
        return (255, int(255 - 330 * (ratio - 0.5)), 0)
    return (200, 0, 0)


scale = 2
panel_width = columns * scale
panel_height = rows * scale
margin = 8
width = 2 * panel_width + 3 * margin
height = 2 * panel_height + 3 * margin
pixels = [[(255, 255, 255)] * width for _ in range(height)]
for index, layer in enumerate(LAYERS):
    left = margin + (index % 2) * (panel_width + margin)
    top = margin + (index // 2) * (panel_height + margin)
    for row in range(rows):
        for column in range(columns):
            value = colour(usage[layer][row * columns + column] / tracks[layer])
            for dy in range(scale):
                line = pixels[top + (rows - 1 - row) * scale + dy]
                for dx in range(scale):
                    line[left + column * scale + dx] = value
    for name, xl, yl, xh, yh in macros:
        for column in range(int(xl / gcell), int(xh / gcell) + 1):
            for row in (int(yl / gcell), int(yh / gcell)):
                for dy in range(scale):
                    pixels[top + (rows - 1 - row) * scale + dy][left + column * scale] = (90, 90, 90)
        for row in range(int(yl / gcell), int(yh / gcell) + 1):
            for column in (int(xl / gcell), int(xh / gcell)):
                for dx in range(scale):
                    pixels[top + (rows - 1 - row) * scale][left + column * scale + dx] = (90, 90, 90)
    for x, y, marker_layer in marked:
        if marker_layer != layer:
            continue
        column = int(x / gcell)
        row = int(y / gcell)
        for dy in range(-1, scale + 1):
            for dx in range(-1, scale + 1):
                py = top + (rows - 1 - row) * scale + dy
                px = left + column * scale + dx
                if 0 <= py < height and 0 <= px < width:
                    pixels[py][px] = (0, 0, 0)


def png(rows_of_pixels, path):
    raw = b"".join(b"\x00" + bytes(channel for pixel in line for channel in pixel) for line in rows_of_pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", len(rows_of_pixels[0]), len(rows_of_pixels), 8, 2, 0, 0, 0)
    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                      + chunk(b"IEND", b""))


png(pixels, f"{out_dir}/congestion.png")

print(f"route_report: {len(detours)} detoured signal nets, main route overflow {main_total} "
      f"({len(markers)} edges in the congestion report, {len(flat_markers)} of them over the layers' sum only), {reroute_edges} edges kept by the incremental reroutes, "
      f"{nets_with_guides} nets with guides, gcell {gcell:.2f} um")
for failure in failures:
    print(f"route_report: FAIL {failure}")
sys.exit(1 if failures else 0)
