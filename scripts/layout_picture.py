# ----------------------------------------------------------------------------
# layout_picture.py    Picture of a placed or routed layout
# ----------------------------------------------------------------------------
#
# Run as: klayout -zz -rd layout=LAYOUT.def -rd picture=PICTURE.png -rd width=1600 -r scripts/layout_picture.py

import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"

# Kit views
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = (
    [platform + "/lef/asap7_tech_1x_201209.lef"]
    + [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % flavor for flavor in ("L", "SL", "R")]
    + [platform + "/lef/%s.lef" % master for master in ("fakeram_256x64", "fakeram7_64x256")]
)
lefdef.macro_resolution_mode = 1

# Draw and save
view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(picture, int(width), int(width) // 2)
