# Placement picture of a DEF with the units in colors, a legend and the slice
# regions and fences outlined; flow/slice_image.tcl runs it
import os
import re
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
)]

# Cell sizes from the LEF files
sizes = {}
for path in lef_files:
    master = None
    for line in open(path):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            master = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and master:
            sizes[master] = (float(found.group(1)), float(found.group(2)))

# Units by instance prefix; the last entry takes the rest
units = [
    ("SRAM", None, 0x9aa0a6),
    ("buffer", "u_buffer.", 0x1f4e9c),
    ("brick loader", "u_brick_loader.", 0x55a868),
    ("align", "u_align.", 0x8e44ad),
    ("z stage", "u_z_stage.", 0xd62728),
    ("xy stage", "u_xy_stage.", 0xe6a800),
    ("2-D weights", "u_weights_2d.", 0xf08a4b),
    ("front end", "u_front_end.", 0x17becf),
    ("sequencer", "u_sequencer.", 0x2ca02c),
    ("particle in, field out", ("u_particle_in.", "u_field_out."), 0x8c564b),
    ("AXI, status", ("u_axi_regs.", "u_status.", "u_command_sync."), 0xe377c2),
    ("other", None, 0xcfcfcf),
]

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("placement")
layers = [picture.layer(index + 1, 0) for index in range(len(units))]
outline = picture.layer(100, 0)
region_layer = picture.layer(101, 0)
label_layer = picture.layer(102, 0)

# Gates without a hierarchical name take the unit found by flow/slice_image.tcl
owner = {}
for line in open(owners):
    gate, unit = line.split()
    owner[gate] = unit + "."

text = open(def_file).read()
units_per_um = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units_per_um for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
canvas.shapes(outline).insert(pya.DBox(*die))

components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pattern = r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
for name, master, x, y, orient in re.findall(pattern, components, re.S):
    if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left = int(x) / units_per_um
    bottom = int(y) / units_per_um
    name = name.replace("\\", "")
    name = owner.get(name, name)
    if master.startswith("fakeram"):
        index = 0
    else:
        index = len(units) - 1
        for number, (_, prefix, _) in enumerate(units[1:-1], 1):
            if name.startswith(prefix):
                index = number
                break
    canvas.shapes(layers[index]).insert(pya.DBox(left, bottom, left + width, bottom + height))

# Slice regions and fences, labelled above and below in turn
labelled = []
for line in open(regions):
    group, lane, x0, y0, x1, y1 = line.split()
    box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
    canvas.shapes(region_layer).insert(box)
    if group not in labelled:
        labelled.append(group)
        if len(labelled) % 2:
            label = pya.DText(group, pya.DTrans(box.left, box.top + 1.0))
        else:
            label = pya.DText(group, pya.DTrans(box.left, box.bottom - 3.0))
        label.size = 2.0
        canvas.shapes(label_layer).insert(label)

# Legend east of the die
left = die[2] + 6
top = die[3] - 4
for number, (title, _, _) in enumerate(units):
    bottom = top - 8 * number
    canvas.shapes(layers[number]).insert(pya.DBox(left, bottom - 4, left + 5, bottom))
    entry = pya.DText(title, pya.DTrans(left + 7, bottom - 4))
    entry.size = 3.0
    canvas.shapes(label_layer).insert(entry)
canvas.shapes(region_layer).insert(pya.DBox(left, top - 8 * len(units) - 4, left + 5, top - 8 * len(units)))
entry = pya.DText("slice region, fence", pya.DTrans(left + 7, top - 8 * len(units) - 4))
entry.size = 3.0
canvas.shapes(label_layer).insert(entry)
note = pya.DText(caption, pya.DTrans(die[0], die[1] - 8))
note.size = 3.5
canvas.shapes(label_layer).insert(note)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("text-font", "0")
view.set_config("grid-visible", "false")
view.create_layout(True)
view.active_cellview().layout().assign(picture)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for number, (_, _, color) in enumerate(units):
    props = pya.LayerPropertiesNode()
    props.source = f"{number + 1}/0@1"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
for source, width in (("100/0@1", 1), ("101/0@1", 2)):
    props = pya.LayerPropertiesNode()
    props.source = source
    props.frame_color = 0x000000
    props.dither_pattern = 1
    props.width = width
    view.insert_layer(view.end_layers(), props)
props = pya.LayerPropertiesNode()
props.source = "102/0@1"
props.frame_color = 0x000000
props.fill_color = 0x000000
view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1400, 720)
