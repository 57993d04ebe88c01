# Small picture of a placed DEF, run as: klayout -zz -r flow/image.py -rd def=X.def -rd png=X.png
import os

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x64.lef",
    "lef/fakeregfile_64x64.lef",
]
lef_files = [os.path.join(platform, lef) for lef in lefs]
if os.environ.get("LEVEL") == "rfp":
    lef_files.append(os.path.abspath("build/rfp_slice/rfp_slice.lef"))

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE : 236/0"

view = lay.LayoutView(True)
view.load_layout(def_file := globals()["def"], options, True)

# pin and cell labels only clutter a picture this small
layout = view.cellview(0).layout()
for cell in layout.each_cell():
    for layer in layout.layer_indexes():
        shapes = cell.shapes(layer)
        texts = list(shapes.each(db.Shapes.STexts))
        for text in texts:
            shapes.erase(text)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.add_missing_layers()
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.save_image(png, 900, int(900 * view.box().height() / max(view.box().width(), 1)))
print(f"wrote {png} from {def_file}")
