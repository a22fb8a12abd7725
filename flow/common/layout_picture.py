# ============================================================================
# layout_picture.py
# Small layout picture of a DEF in KLayout
# ============================================================================

# klayout -b -r layout_picture.py -rd def=FILE -rd lefs="FILE ..."
#   -rd picture=FILE.png [-rd width=PIXELS] [-rd supplies=1] [-rd routed=1]

import pya

width = int(globals().get("width", "900"))
supplies = globals().get("supplies", "0") == "1"
routed = globals().get("routed", "0") == "1"

options = pya.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_special_routing = supplies

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()

die = view.cellview(0).cell.dbbox()
height = max(1, int(width * die.height() / die.width()))

# Cell and macro outlines, macro bodies and pins, with the M5 and M6 straps
# on request
shown = {"OUTLINE": 0x2e7d32, "M4.OBS": 0x90caf9, "M4.PIN": 0xc62828, "M5.PIN": 0xc62828,
         "M6.OBS": 0xcfd8dc}
if supplies:
    shown.update({"M5": 0xffb300, "M6": 0x8e24aa})
if routed:
    del shown["OUTLINE"]
    shown.update({"M2": 0x1e88e5, "M3": 0x43a047, "M4": 0xfdd835, "M5": 0xfb8c00,
                  "M6": 0x8e24aa, "M7": 0x6d4c41})
for props in view.each_layer():
    color = shown.get(props.source_name.split()[0])
    props.visible = color is not None
    if color is not None:
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = 0 if props.source_name.split()[0].endswith(".OBS") else 1

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_box(die.enlarged(die.width() * 0.01, die.height() * 0.01))
view.save_image(picture, width, height)
