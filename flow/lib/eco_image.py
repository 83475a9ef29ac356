# Picture of an ECO's cells on the routed layout: every cell of the design in grey, the cells that
# the ECO added or resized in colour by kind. Run by KLayout:
#   klayout -zz -r flow/lib/eco_image.py -rd before=B0.def -rd after=C0.def -rd lefs="..." -rd out=PNG
#       -rd pixel=0.2

import re

import pya

KINDS = [
    # name, colour, test on (instance, master)
    ("scan flops", 0xd62728, lambda name, master: master.startswith("SDF")),
    ("scan_en leaf buffers", 0x9467bd, lambda name, master: name.startswith("c0_scan_en_buffer")),
    ("repair buffers and hold cells", 0x1f77b4, lambda name, master: re.match(r"(load_slew|hold|eco|rebuffer|split)", name)),
    ("logic of the fix", 0xff7f0e, lambda name, master: True),
]
RESIZED = ("resized cells", 0x2ca02c)


def read_sizes(paths):
    sizes = {}
    for path in paths.split():
        cell = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                cell = words[1]
            elif cell and len(words) >= 4 and words[0] == "SIZE":
                sizes[cell] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000
    die = None
    components = {}
    inside = False
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            found = pattern.search(line)
            if found:
                name, master, x, y, orient = found.groups()
                components[name] = (master, int(x) / units, int(y) / units, orient)
    return die, components


sizes = read_sizes(lefs)
die, after_cells = read_def(after)
_, before_cells = read_def(before)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
layers = {}
for index, (label, colour) in enumerate([("cells", 0xd0d0d0), ("macros", 0x808080)] +
                                         [(kind[0], kind[1]) for kind in KINDS] + [RESIZED]):
    layers[label] = (layout.layer(index + 1, 0), colour)


def add(label, master, x, y, orient):
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.DBox(x, y, x + width, y + height)
    top.shapes(layers[label][0]).insert(box)


counts = {}
for name, (master, x, y, orient) in after_cells.items():
    if re.match(r"(FILLER|TAPCELL)", master):
        continue
    if master.startswith("fake"):
        add("macros", master, x, y, orient)
        continue
    add("cells", master, x, y, orient)
    if name not in before_cells:
        for label, colour, test in KINDS:
            if test(name, master):
                break
    elif before_cells[name][0] != master:
        label = RESIZED[0]
    else:
        continue
    add(label, master, x, y, orient)
    counts[label] = counts.get(label, 0) + 1

top.shapes(layout.layer(100, 0)).insert(pya.DBox(*die))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cellview = view.create_layout(False)
view.cellview(cellview).layout().assign(layout)
view.select_cell(view.cellview(cellview).layout().cell_by_name("eco"), cellview)
view.clear_layers()
for label, (layer, colour) in list(layers.items()) + [("die", (layout.layer(100, 0), 0x000000))]:
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if label != "die" else 1
    properties.width = 1 if label == "die" else 0
    properties.name = label
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(*die).enlarged(1.0, 1.0))
width = int((die[2] - die[0] + 2.0) / float(pixel))
height = int((die[3] - die[1] + 2.0) / float(pixel))
view.save_image(out, width, height)

for label in [kind[0] for kind in KINDS] + [RESIZED[0]]:
    print(f"eco image: {counts.get(label, 0)} {label}")
print(f"eco image: wrote {out}, {width} x {height} pixels")
