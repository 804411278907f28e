# ============================================================================
# picture.py : layout picture of a DEF for the run records
# ============================================================================
# klayout -zz -r flow/picture.py -rd def=FILE -rd out=FILE.png
#         -rd lefs=A.lef,B.lef -rd layers=M5,M6 [-rd width=1600] [-rd marks=FILE]
# Macros show as their M3 obstruction, cells as their Vt implant. A marks
# file holds one point in um a line, drawn as a 2 um square.

import pya

colours = {
    "OUTLINE": 0x404040, "BLOCKAGE": 0xff0000, "M1": 0x4060ff, "M2": 0x40c0ff,
    "M3": 0x40ffc0, "M4": 0x60c020, "M5": 0xe0a000, "M6": 0xff6020,
    "M7": 0xff2080, "M8": 0xa040ff, "M9": 0x4040c0,
    "M3.OBS": 0x808080, "LVTN.OBS": 0x2060ff, "RVTN.OBS": 0x20b040,
    "SLVTN.OBS": 0xff3030, "MARK": 0xd000d0,
}

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "BLOCKAGE"
config.produce_obstructions = True
config.produce_blockages = False
config.produce_labels = False
config.macro_resolution_mode = 1
config.produce_lef_pins = True
options.lefdef_config = config

view = pya.LayoutView()
index = view.load_layout(globals()["def"], options, True)
layout = view.cellview(index).layout()
view.clear_layers()
shown = ["OUTLINE", "BLOCKAGE"] + layers.split(",")
if "marks" in globals():
    mark_layer = layout.layer(pya.LayerInfo(1000, 0, "MARK"))
    top = layout.top_cell()
    with open(marks) as listing:
        for line in listing:
            if not line.strip() or line.startswith("#"):
                continue
            x, y = (float(word) for word in line.split()[:2])
            top.shapes(mark_layer).insert(pya.DBox(x - 1.0, y - 1.0, x + 1.0, y + 1.0))
    shown.append("MARK")
for name in shown:
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        if info.name != name:
            continue
        node = pya.LayerPropertiesNode()
        node.source = "%d/%d@%d" % (info.layer, info.datatype, index + 1)
        node.name = name
        node.fill_color = colours[name]
        node.frame_color = colours[name]
        node.dither_pattern = 1 if name in ("OUTLINE", "BLOCKAGE", "M3.OBS") else 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()
bbox = layout.top_cell().dbbox()
view.zoom_box(bbox)
size = int(globals().get("width", 1600))
view.save_image(out, size, int(size * bbox.height() / bbox.width()))
