import re
import pya

# LEF SITES AND BLOCKS
# Run by klayout -zz -r with -rd gds, def_file, lefs, width and out. The
# picture is drawn from outlines, so routing and the supply straps stay out.
sites = {}
blocks = {}
for path in lefs.split():
    kind = name = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("SITE", "MACRO") and len(words) == 2:
            kind, name = words
            if kind == "MACRO":
                blocks[name] = {"size": None, "block": False, "pins": pya.DBox()}
        elif words[0] == "END" and len(words) == 2 and words[1] == name:
            kind = name = None
        elif kind == "SITE" and words[0] == "SIZE":
            sites[name] = float(words[3])
        elif kind == "MACRO" and words[0] == "CLASS":
            blocks[name]["block"] = words[1] == "BLOCK"
        elif kind == "MACRO" and words[0] == "SIZE":
            blocks[name]["size"] = (float(words[1]), float(words[3]))
        elif kind == "MACRO" and words[0] == "PIN":
            pin = words[1]
        elif kind == "MACRO" and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
            pin = None
        elif kind == "MACRO" and words[0] == "RECT" and pin:
            blocks[name]["pins"] += pya.DBox(*[float(word) for word in words[1:5]])
blocks = {name: data for name, data in blocks.items() if data["block"]}

# DEF ROWS AND REGIONS
# Both come ahead of COMPONENTS, where reading stops.
rows = []
regions = []
units = 1000.0
section = None
for line in open(def_file):
    words = line.split()
    if not words:
        continue
    if words[0] == "COMPONENTS":
        break
    if words[0] == "UNITS":
        units = float(words[3])
    elif words[0] == "ROW":
        rows.append((words[2], int(words[3]), int(words[4]), int(words[7]) * int(words[11])))
    elif words[0] == "REGIONS":
        section = "REGIONS"
    elif words[0] == "END":
        section = None
    elif section == "REGIONS" and words[0] == "-":
        regions.append((words[1], []))
    if section == "REGIONS" and regions:
        points = [int(number) for pair in re.findall(r"\(([^)]*)\)", line) for number in pair.split()]
        for index in range(0, len(points) - 3, 4):
            regions[-1][1].append(pya.DBox(*[point / units for point in points[index:index + 4]]))
if not rows:
    raise RuntimeError("picture: no rows in %s" % def_file)

# FINAL LAYOUT
source = pya.Layout()
source.read(gds)
top = source.top_cell()
die_layer = source.find_layer(235, 0)
if die_layer is None or top.shapes(die_layer).is_empty():
    raise RuntimeError("picture: no die area (235/0) in %s" % gds)
die = top.dbbox_per_layer(die_layer)

# Instances carry their DEF names as GDS property 1. A partition brings its
# own die area, so it is told from the SRAMs by that layer.
# A functional ECO's picture marks the cells that it added (-rd marked,
# one instance name a line).
marked_names = set()
if globals().get("marked"):
    marked_names = {line.split()[0].replace("\\", "") for line in open(marked) if line.strip()}
macros = []
partitions = []
cells = []
marked_cells = []
for inst in top.each_inst():
    cell = source.cell(inst.cell_index)
    if cell.dbbox_per_layer(die_layer).area() > 0:
        partitions.append((inst.property(1), cell, inst.dcplx_trans))
    elif cell.name in blocks:
        trans = inst.dcplx_trans
        macros.append((inst.property(1), pya.DBox(0, 0, *blocks[cell.name]["size"]).transformed(trans),
                       blocks[cell.name]["pins"].transformed(trans)))
    elif "_ASAP7_75t_" in cell.name and not re.match(r"(FILLER|DECAP|TAPCELL)", cell.name):
        cells.append(inst.dbbox())
        if str(inst.property(1)).replace("\\", "") in marked_names:
            marked_cells.append(inst.dbbox())
if marked_names and len(marked_cells) != len(marked_names):
    raise RuntimeError("picture: %d of %d marked cells found in %s" % (len(marked_cells), len(marked_names), gds))
if not macros and not partitions:
    raise RuntimeError("picture: no macro or partition in %s" % gds)

# Pin labels sit on datatype 2 of each metal.
def labels(cell):
    for index in source.layer_indexes():
        if source.get_info(index).datatype != 2:
            continue
        for shape in cell.shapes(index).each(pya.Shapes.STexts):
            if shape.text_string not in ("VDD", "VSS"):
                yield shape.text_string, pya.DPoint(shape.dtext.x, shape.dtext.y)

def side(point, box):
    return min((point.x - box.left, "W"), (box.right - point.x, "E"),
               (point.y - box.bottom, "S"), (box.top - point.y, "N"))[1]

# TOP PIN RUNS
# Pins are grouped by interface along each edge, and each run of one
# interface gets a single label.
interfaces = [
    (r"s_llr_", "s_llr", "#1a5fb4"),
    (r"s_desc_", "s_desc", "#26803a"),
    (r"m_res_", "m_res", "#c01c28"),
    (r"apb_", "apb", "#7b3fa0"),
    (r"scan_|test_mode", "scan, test", "#505050"),
    (r"core_clk|core_rst_n", "core_clk, core_rst_n", "#b35900"),
    (r"", "other", "#000000"),
]
edges = {"W": [], "E": [], "S": [], "N": []}
for name, point in labels(top):
    for pattern, group, colour in interfaces:
        if re.match(pattern, name):
            edges[side(point, die)].append((group, colour, point))
            break

gap = 20.0
runs = {}
for edge, pins in edges.items():
    along = (lambda point: point.y) if edge in "WE" else (lambda point: point.x)
    runs[edge] = []
    for group, colour, point in sorted(pins, key=lambda pin: along(pin[2])):
        position = along(point)
        same = [run for run in runs[edge] if run["group"] == group and position - run["end"] < gap]
        if same:
            same[-1]["end"] = position
            same[-1]["count"] += 1
        else:
            runs[edge].append({"group": group, "colour": colour, "start": position, "end": position, "count": 1})
    for run in runs[edge]:
        run["text"] = run["group"] if "," in run["group"] and run["count"] <= 2 else "%s (%d)" % (run["group"], run["count"])

# TEXT SIZE
# The view draws text in its own bitmap font, whose size in pixels is fixed
# by the resolution. One character is measured once to fit the labels.
oversampling = 3
resolution = 1.0 / 3

def render(layout):
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("text-font", "0")
    view.show_layout(layout, False)
    view.max_hier_levels = 1
    return view

probe = pya.Layout()
probe_cell = probe.create_cell("probe")
probe_text = pya.DText("M" * 20, pya.DTrans(pya.DVector(1, 5)))
probe_text.valign = pya.VAlign.VAlignCenter
probe_cell.shapes(probe.layer(1, 0)).insert(probe_text)
probe_view = render(probe)
probe_view.add_missing_layers()
image = probe_view.get_pixels_with_options(400, 40, 0, oversampling, resolution, pya.DBox(0, 0, 100, 10))
inked = [(x, y) for x in range(400) for y in range(40) if image.pixel(x, y) & 0xffffff != 0xffffff]
if not inked:
    raise RuntimeError("picture: the view draws no text")
character = (max(x for x, _ in inked) - min(x for x, _ in inked) + 1) / 20.0
line = max(y for _, y in inked) - min(y for _, y in inked) + 1

# FRAME
pixels = int(width)
tick = 2.0
reach = tick + 2.0
side_text = {edge: max([len(run["text"]) for run in runs[edge]] or [0]) * character for edge in "WE"}
scale = (die.width() + 2 * reach + 4.0) / (pixels - side_text["W"] - side_text["E"] - 12)
header = 4.4 * line * scale
frame = pya.DBox(die.left - reach - 2.0 - (side_text["W"] + 6) * scale,
                 die.bottom - reach - ((1.6 * line if runs["S"] else 0) + 4) * scale,
                 die.right + reach + 2.0 + (side_text["E"] + 6) * scale,
                 die.top + reach + ((1.6 * line if runs["N"] else 0) + 4) * scale + header)
height = int(round(pixels * frame.height() / frame.width()))

# PICTURE LAYOUT
dbu = 0.001
picture = pya.Layout()
picture.dbu = dbu
canvas = picture.create_cell("picture")
styles = []

def layer(fill, outline=None, pattern=0, thickness=1):
    styles.append((len(styles) + 1, fill, outline or fill, pattern, thickness))
    return picture.layer(len(styles), 0)

def put(index, shape):
    canvas.shapes(index).insert(shape.to_itype(dbu))

def write(index, text, x, y, align="centre"):
    label = pya.DText(text, pya.DTrans(pya.DVector(x, y)))
    label.halign = {"left": pya.HAlign.HAlignLeft, "centre": pya.HAlign.HAlignCenter,
                    "right": pya.HAlign.HAlignRight}[align]
    label.valign = pya.VAlign.VAlignCenter
    canvas.shapes(index).insert(label)

row_fill = layer("#f0f0f0")
shades = [layer(colour) for colour in ("#edf3ea", "#dde9d8", "#cbdfc4", "#b7d2ad", "#a2c497")]
region_frame = layer("#8e44ad", pattern=1, thickness=2)
sram_box = layer("#d6e4f5", "#23487a", thickness=2)
sram_pins = layer("#23487a")
partition_box = layer("#fbe0c3", "#a85a12", thickness=2)
partition_pins = layer("#a85a12")
key_frame = layer("#808080", pattern=1)
core_frame = layer("#2e7d32", pattern=1)
die_frame = layer("#000000", pattern=1, thickness=2)
ink = layer("#000000")
sram_ink = layer("#173259")
partition_ink = layer("#7a3e08")
core_ink = layer("#2e7d32")
region_ink = layer("#6c3483")
pin_layers = {colour: layer(colour) for _, _, colour in interfaces}
marked_box = layer("#e01b24")

# ROW AREA AND CELL DENSITY
# Logic cells, without fillers, decaps and taps, are binned on a grid of
# eight rows and shaded by the share of the bin they cover.
row_height = min(sites.values())
row_region = pya.Region()
for site, x, y, length in rows:
    row_region.insert(pya.DBox(x / units, y / units, (x + length) / units, y / units + sites[site]).to_itype(dbu))
row_region.merge()
canvas.shapes(row_fill).insert(row_region)

bin_size = 8 * row_height
bins = {}
for box in cells:
    key = (int((box.center().x - die.left) / bin_size), int((box.center().y - die.bottom) / bin_size))
    bins[key] = bins.get(key, 0.0) + box.area()
levels = [pya.Region() for _ in shades]
for (column, row), area in bins.items():
    share = area / bin_size ** 2
    if share >= 0.03:
        levels[min(len(shades) - 1, int(share / 0.2))].insert(
            pya.DBox(die.left + column * bin_size, die.bottom + row * bin_size,
                     die.left + (column + 1) * bin_size, die.bottom + (row + 1) * bin_size).to_itype(dbu))
for index, region in zip(shades, levels):
    canvas.shapes(index).insert(region.merged() & row_region)

for name, boxes in regions:
    for box in boxes:
        put(region_frame, box)
    write(region_ink, name, boxes[0].center().x, boxes[0].top - line * scale, "centre")

# MACROS AND PARTITION
def names(instance):
    match = re.search(r"g_path\[(\d+)\]", instance)
    if match:
        return "path%s" % match.group(1), "g_path[%s]" % match.group(1)
    match = re.search(r"u_buf(\d+)", instance)
    if match:
        return "buf%s" % match.group(1), "u_buf%s" % match.group(1)
    return instance.split(".")[-1], ""

# A bar on the pin edge shows which way each SRAM faces.
for instance, box, pins in macros:
    put(sram_box, box)
    if not pins.empty():
        put(sram_pins, pins.enlarged(0.9, 0.9) & box)
    title, detail = names(instance)
    write(sram_ink, title, box.center().x, box.center().y + 0.7 * line * scale)
    write(sram_ink, detail, box.center().x, box.center().y - 0.7 * line * scale)

for instance, cell, trans in partitions:
    box = cell.dbbox_per_layer(die_layer).transformed(trans)
    put(partition_box, box)
    for name, point in labels(cell):
        point = trans * point
        mark = {"W": pya.DBox(box.left, point.y, box.left + 1.2, point.y),
                "E": pya.DBox(box.right - 1.2, point.y, box.right, point.y),
                "S": pya.DBox(point.x, box.bottom, point.x, box.bottom + 1.2),
                "N": pya.DBox(point.x, box.top - 1.2, point.x, box.top)}[side(point, box)]
        put(partition_pins, mark.enlarged(0.06, 0.06))
    write(partition_ink, instance.split(".")[-1], box.center().x, box.center().y + 0.7 * line * scale)
    write(partition_ink, cell.name, box.center().x, box.center().y - 0.7 * line * scale)

for box in marked_cells:
    put(marked_box, box.enlarged(0.6, 0.6))

# DIE AND CORE
core = row_region.bbox().to_dtype(dbu)
for instance, box, pins in macros:
    core += box
put(core_frame, core)
put(die_frame, die)

# TOP PINS
# A label that would touch its neighbour is pushed aside along the edge and
# joined to its run by a leader.
for edge, pins in edges.items():
    for group, colour, point in pins:
        mark = {"W": pya.DBox(die.left - tick, point.y, die.left, point.y),
                "E": pya.DBox(die.right, point.y, die.right + tick, point.y),
                "S": pya.DBox(point.x, die.bottom - tick, point.x, die.bottom),
                "N": pya.DBox(point.x, die.top, point.x, die.top + tick)}[edge]
        put(pin_layers[colour], mark.enlarged(0.12, 0.12))

    for run in runs[edge]:
        run["want"] = (run["start"] + run["end"]) / 2
        run["size"] = (1.3 * line if edge in "WE" else (len(run["text"]) + 2) * character) * scale
    ordered = sorted(runs[edge], key=lambda run: run["want"])
    low, high = (frame.bottom, frame.top) if edge in "WE" else (frame.left, frame.right)
    position = low
    for run in ordered:
        run["at"] = position = max(run["want"], position + run["size"] / 2)
        position += run["size"] / 2
    position = high
    for run in reversed(ordered):
        run["at"] = position = min(run["at"], position - run["size"] / 2)
        position -= run["size"] / 2

    for run in ordered:
        index = pin_layers[run["colour"]]
        if edge == "W":
            write(index, run["text"], die.left - reach - 1.0, run["at"], "right")
            leader = [pya.DPoint(die.left - tick, run["want"]), pya.DPoint(die.left - reach, run["at"])]
        elif edge == "E":
            write(index, run["text"], die.right + reach + 1.0, run["at"], "left")
            leader = [pya.DPoint(die.right + tick, run["want"]), pya.DPoint(die.right + reach, run["at"])]
        elif edge == "S":
            write(index, run["text"], run["at"], die.bottom - reach - 0.7 * line * scale)
            leader = [pya.DPoint(run["want"], die.bottom - tick), pya.DPoint(run["at"], die.bottom - reach)]
        else:
            write(index, run["text"], run["at"], die.top + reach + 0.7 * line * scale)
            leader = [pya.DPoint(run["want"], die.top + tick), pya.DPoint(run["at"], die.top + reach)]
        put(index, pya.DPath(leader, 0.8 * scale).polygon())

# TITLE, KEY AND SCALE
heading = frame.top - 1.2 * line * scale
die_text = "die %.1f x %.1f um" % (die.width(), die.height())
write(ink, die_text, die.left, heading, "left")
write(core_ink, "core %.1f x %.1f um" % (core.width(), core.height()),
      die.left + (len(die_text) + 3) * character * scale, heading, "left")

bar = 50.0
put(ink, pya.DBox(die.right - bar, heading - 0.8 * scale, die.right, heading + 0.8 * scale))
put(ink, pya.DBox(die.right - bar, heading - 3 * scale, die.right - bar + 1.6 * scale, heading + 3 * scale))
put(ink, pya.DBox(die.right - 1.6 * scale, heading - 3 * scale, die.right, heading + 3 * scale))
write(ink, "%.0f um" % bar, die.right - bar - character * scale, heading, "right")

key = [(row_fill, "rows"), (shades[2], "logic cells, darker where denser"),
       (sram_box, "SRAM, bar on its pin edge"), (partition_box, "partition")]
if marked_cells:
    # The row has room for one more entry once the density note goes.
    key[1] = (shades[2], "logic cells")
    key.append((marked_box, "%d ECO cells" % len(marked_cells)))
x = die.left
y = heading - 2.0 * line * scale
for index, text in key:
    swatch = pya.DBox(x, y - 0.6 * line * scale, x + 1.6 * character * scale, y + 0.6 * line * scale)
    put(index, swatch)
    put(key_frame, swatch)
    write(ink, text, x + 2.3 * character * scale, y, "left")
    x += (len(text) + 5) * character * scale

# RENDER
view = render(picture)
view.clear_layers()
for number, fill, outline, pattern, thickness in styles:
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % number
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(outline[1:], 16)
    node.dither_pattern = pattern
    node.width = thickness
    view.insert_layer(view.end_layers(), node)
view.save_image_with_options(out, pixels, height, 0, oversampling, resolution, frame, False)
print("picture: %s, %d by %d pixels, %d macros, %d partitions, %d logic cells, %d regions, %d pins" %
      (out, pixels, height, len(macros), len(partitions), len(cells), len(regions),
       sum(len(pins) for pins in edges.values())))
