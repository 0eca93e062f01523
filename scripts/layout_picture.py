# Layout picture

import pya

lef_files = lefs.split()
options = pya.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1

# Load the design with abstract views of cells and macros
print(f"layout_picture: reading {design} with {len(lef_files)} LEF files")
view = pya.LayoutView()
view.load_layout(design, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Write a small PNG
view.save_image(out, 900, 600)
print(f"layout_picture: wrote {out}")
