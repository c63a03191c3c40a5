# Small layout picture for the README, drawn from a DEF with the kit's LEF views.
# Usage: klayout -zz -r scripts/layout_picture.py -rd def_file=DEF -rd png_file=PNG

import os

import klayout.db as db
import klayout.lay as lay

pdk = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2"
platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/ihp-sg13g2"

# LAYOUT
options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [
    platform + "/lef/sg13g2_tech.lef",
    platform + "/lef/sg13g2_stdcell.lef",
    pdk + "/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef",
]
options.lefdef_config.produce_routing = False
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_pins = False
options.lefdef_config.produce_labels = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()

# LAYERS
# Cell and macro outlines only, so the picture shows the floorplan and the placement density.
layout = view.active_cellview().layout()
outline = layout.find_layer(db.LayerInfo(0, 0))
for index in layout.layer_indexes():
    info = layout.get_info(index)
    node = lay.LayerPropertiesNode()
    node.source_layer_index = index
    node.visible = info.name.upper().endswith("OUTLINE") or "PLACEMENT" in info.name.upper() or info.name == ""
    node.fill_color = 0x3060c0
    node.frame_color = 0x203060
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
view.save_image(png_file, 900, 600)
