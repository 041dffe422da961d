import sys

import klayout.db as db
import klayout.lay as lay

def_file, image_file, *lef_files = sys.argv[1:]
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1400, 1100)
