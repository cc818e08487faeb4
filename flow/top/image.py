import glob
import os
import re

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    *sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_[RL]_1x_220121a.lef"))),
    os.path.abspath(bank_lef),
]
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (100/0)"
options.lefdef_config.produce_regions = True
options.lefdef_config.region_layer = "REGIONS (101/0)"
options.lefdef_config.produce_placement_blockages = True
options.lefdef_config.placement_blockage_layer = "PLACEMENT_BLK (102/0)"
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_routing = bool(globals().get("routed"))
options.lefdef_config.produce_via_geometry = False
options.lefdef_config.produce_obstructions = False
options.lefdef_config.produce_lef_pins = False
options.lefdef_config.produce_pins = False
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(definition, options, False)
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# The bank is drawn as one box, so that its own cells do not hide the top's.
bank = layout.layer(pya.LayerInfo(200, 0, "BANK"))
bank_cell = layout.cell("capbuf_bank")
bank_cell.shapes(bank).insert(bank_cell.bbox())
outline = layout.layer(pya.LayerInfo(100, 0, "OUTLINE"))
bank_cell.clear(outline)

# The die is drawn as a frame, and the taps are left out, so that only the placed logic shows.
die = layout.layer(pya.LayerInfo(202, 0, "DIE"))
top.shapes(die).insert(top.shapes(outline))
top.shapes(outline).clear()
for cell in layout.each_cell():
    if re.match(r"(TAPCELL|DECAP|FILLER)", cell.name):
        cell.clear(outline)

# The fences come from the placement before legalization, which still holds them.
if globals().get("fences"):
    fence_view = pya.LayoutView()
    fence_view.load_layout(fences, options, False)
    fence_layout = fence_view.cellview(0).layout()
    fence_top = fence_view.cellview(0).cell
    regions = layout.layer(pya.LayerInfo(101, 0, "REGIONS"))
    top.shapes(regions).insert(fence_top.shapes(fence_layout.layer(pya.LayerInfo(101, 0, "REGIONS"))))

# Global-route overflow, one box for each congested gcell, when a congestion report is given.
styles = {"DIE": (0x000000, 1), "BANK": (0x9cc4e4, 0), "OUTLINE": (0x303030, 0), "REGIONS": (0xd08020, 1), "PLACEMENT_BLK": (0x40a040, 0)}
if globals().get("congestion"):
    overflow = layout.layer(pya.LayerInfo(201, 0, "OVERFLOW"))
    dbu = layout.dbu
    text = open(congestion).read()
    for x1, y1, x2, y2 in re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
        top.shapes(overflow).insert(pya.Box(round(float(x1) / dbu), round(float(y1) / dbu),
                                            round(float(x2) / dbu), round(float(y2) / dbu)))
    styles["OVERFLOW"] = (0xe02020, 0)
    styles["OUTLINE"] = (0xb0b0b0, 0)

# With routed set, the signal layers under the cells, the clock's M7 trunk on top.
if globals().get("routed"):
    styles.update({"M5": (0x8888d8, 0), "M6": (0x80c080, 0), "M7": (0xe03030, 0)})
    styles["OUTLINE"] = (0x505050, 0)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name in styles:
        colour, pattern = styles[info.name]
        layer = pya.LayerPropertiesNode()
        layer.source = f"{info.layer}/{info.datatype}@1"
        layer.fill_color = colour
        layer.frame_color = colour
        layer.dither_pattern = pattern
        layer.width = 2 if info.name == "REGIONS" else 1
        view.insert_layer(view.end_layers(), layer)
view.zoom_fit()
view.save_image(picture, int(width), int(int(width) / 3))
