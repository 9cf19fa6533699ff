import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, image, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
extra_lefs = sys.argv[5:]

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
config = db.LEFDEFReaderConfiguration()
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
config.lef_files += [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("L", "R", "SL")]
config.lef_files += extra_lefs
config.macro_resolution_mode = 1
options = db.LoadLayoutOptions()
options.lefdef_config = config

view = lay.LayoutView()
view.load_layout(definition, options, True)
view.set_config("background-color", "#ffffff")
view.max_hier_levels = 1

# the power mesh hides the cells unless layers above PICTURE_TOP_LAYER are switched off, and
# the filled rows hide the routing unless the threshold-voltage layers and the metal below
# PICTURE_BOTTOM_LAYER are
top_layer = os.environ.get("PICTURE_TOP_LAYER")
bottom_layer = os.environ.get("PICTURE_BOTTOM_LAYER")
if top_layer or bottom_layer:
    highest = int(top_layer.lstrip("M")) if top_layer else 99
    lowest = int(bottom_layer.lstrip("M")) if bottom_layer else 0
    properties = view.begin_layers()
    while not properties.at_end():
        name = (properties.current().source_name or properties.current().name or "").split(".")[0]
        level = name.rstrip("0123456789")
        number = name[len(level):]
        # via n joins metal n and n + 1
        if level in ("M", "V") and number:
            top = int(number) + (1 if level == "V" else 0)
            if int(number) < lowest or top > highest:
                properties.current().visible = False
        elif bottom_layer and name.endswith(("VTN", "VTP")):
            properties.current().visible = False
        properties.next()
view.zoom_fit()
view.save_image(image, width, height)
