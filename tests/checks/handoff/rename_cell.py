import sys

import klayout.db as db

source, target, old, new = sys.argv[1:5]
layout = db.Layout()
layout.read(source)
if not layout.has_cell(old):
    sys.exit(f"rename_cell: no cell {old} in {source}")
layout.cell(old).name = new
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"rename_cell: {old} is {new} in {target}")
