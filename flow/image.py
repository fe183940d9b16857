# Placement picture of a DEF: macros, and standard cells colored by the unit that owns them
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
    ("macro", 0x9aa0a6),
    ("u_buffer.", 0x4c72b0),
    ("u_brick_loader.", 0x55a868),
    ("u_align.", 0x8172b2),
    ("u_z_stage.", 0xc44e52),
    ("u_weights_2d.", 0xdd8452),
    ("u_xy_stage.", 0xccb974),
    ("u_front_end.", 0x64b5cd),
    ("spare_", 0x000000),
    ("other", 0xcfcfcf),
]

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("placement")
layers = [picture.layer(index + 1, 0) for index in range(len(units))]
outline = picture.layer(100, 0)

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
    if master.startswith("fakeram"):
        index = 0
    else:
        index = len(units) - 1
        for number, (prefix, _) in enumerate(units[1:-1], 1):
            if name.startswith(prefix):
                index = number
                break
    canvas.shapes(layers[index]).insert(pya.DBox(left, bottom, left + width, bottom + height))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.create_layout(True)
view.active_cellview().layout().assign(picture)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for number, (_, color) in enumerate(units):
    props = pya.LayerPropertiesNode()
    props.source = f"{number + 1}/0@1"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
props = pya.LayerPropertiesNode()
props.source = "100/0@1"
props.frame_color = 0x000000
props.dither_pattern = 1
view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 600)
