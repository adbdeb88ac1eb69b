import os

import pya

# DEF and OUT come from the environment: klayout -zz -r passes no arguments.
pdk = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/ihp-sg13g2"
srams = ("RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist")

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [platform + "/lef/sg13g2_tech.lef", platform + "/lef/sg13g2_stdcell.lef"] \
    + [pdk + "/sg13g2_sram/lef/%s.lef" % sram for sram in srams]
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.produce_routing = False

view = pya.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(os.environ["OUT"], 2400, 640)
