import os
import re
import pya

# klayout -zz -r scripts/placement_image.py -rd def=3_place.def
#   -rd lefs="a.lef b.lef ..." -rd image=out.png [-rd width=900]
#   [-rd tile_def=odn_tile/3_place.def]
# draws the die, every placed cell by its LEF size, and the macros in colours
# of their own: tiles, banks, the monitor; with tile_def each tile is drawn
# with its own cells, its monitor and the monitor's keep-out

sizes = {}
classes = {}
for name in lefs.split():
    macro = None
    for line in open(name):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
        elif macro and len(words) >= 2 and words[0] == "CLASS":
            classes[macro] = words[1]

placement = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)")
corners = re.compile(r"RECT\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    placed = [(master, float(x) / units, float(y) / units, orient)
              for instance, master, x, y, orient in placement.findall(components)]

    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for statement in re.findall(r"-\s+PLACEMENT[^;]*;", section.group(1)):
            for rect in corners.findall(statement):
                blockages.append(pya.DBox(*[float(v) / units for v in rect]))
    return die, placed, blockages


layout = pya.Layout()
layout.dbu = 0.001
# later layers are drawn over earlier ones, so the monitor follows its keep-out
kinds = {"die": 0, "cell": 1, "tile": 2, "bank": 3, "keepout": 4, "monitor": 5, "outline": 6}
layers = {kind: layout.layer(number, 0) for kind, number in kinds.items()}

# DEF orientations as rotation and mirror about the x axis
orientations = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True)}


def draw(cell, placed, blockages, tile=None):
    for master, x, y, orient in placed:
        if master not in sizes:
            continue
        if master.startswith("odn_tile"):
            kind = "tile"
        elif master.startswith("fakeram"):
            kind = "bank"
        elif master.startswith("odn_monitor"):
            kind = "monitor"
        elif "FILL" in master or "TAP" in master or "DECAP" in master:
            continue
        else:
            kind = "cell"

        # the placed point is the corner of the box after orientation
        rotation, mirror = orientations[orient]
        outline = pya.DTrans(rotation, mirror, 0, 0) * pya.DBox(0, 0, *sizes[master])
        if kind == "tile" and tile is not None:
            cell.insert(pya.DCellInstArray(tile.cell_index(),
                                           pya.DTrans(rotation, mirror, x - outline.left, y - outline.bottom)))
            continue
        box = outline.moved(x - outline.left, y - outline.bottom)
        cell.shapes(layers[kind]).insert(box)

        # a DEF without blockages loses the keep-out, so the monitor's halo
        # of four rows stands in for it
        if kind == "monitor" and not blockages:
            cell.shapes(layers["keepout"]).insert(box.enlarged(1.08, 1.08))

    for box in blockages:
        cell.shapes(layers["keepout"]).insert(box)


# tile with its own cells
tile = None
if "tile_def" in globals():
    tile = layout.create_cell("tile")
    tile_die, tile_placed, tile_blockages = read_def(tile_def)
    tile.shapes(layers["outline"]).insert(pya.DBox(*tile_die))
    draw(tile, tile_placed, tile_blockages)

die, placed, blockages = read_def(globals()["def"])
top = layout.create_cell("placement")
top.shapes(layers["die"]).insert(pya.DBox(*die))
draw(top, placed, blockages, tile)
top.flatten(True)

shapes_file = image + ".oas"
layout.write(shapes_file)
view = pya.LayoutView()
view.load_layout(shapes_file, True)
colours = {0: 0xff000000, 1: 0xff4a7fb5, 2: 0xffd8d8d8, 3: 0xffc0504d, 4: 0xffb03cc8, 5: 0xfff0a030,
           6: 0xff2e8b57}
frames = {3: 0xff6e2422}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    number = int(properties.source.split("/")[0])
    properties.fill_color = colours[number]
    properties.frame_color = frames.get(number, colours[number])
    properties.dither_pattern = 1 if number in (0, 6) else 0
    if number == 6:
        properties.width = 2
    view.set_layer_properties(node, properties)
    node.next()
view.max_hier()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
pixels_wide = int(globals().get("width", 900))
pixels_high = int(round(pixels_wide * (die[3] - die[1]) / (die[2] - die[0])))
view.save_image(image, pixels_wide, pixels_high)
os.remove(shapes_file)
