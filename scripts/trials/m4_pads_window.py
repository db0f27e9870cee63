# Trial on one drc window of the top: grow every M4 via pad of 0.216 x 0.096 um
# that holds a V4 cut to 0.120 um tall, then run the kit's deck on the result
# and compare its markers with the window's own.
#
#   $PYTHON_EXE scripts/trials/m4_pads_window.py WINDOW.gds OUT.gds
#   klayout -b -r DECK -rd input=OUT.gds -rd report=OUT.lyrdb -rd topcell=rob_top ...
#
# WINDOW.gds and DECK are the window files and deck that a sign-off run of the
# top writes in its drc folder.
import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
m4 = layout.layer(40, 0)
v4 = layout.layer(45, 0)
dbu = layout.dbu

# Find the pads among the merged M4 shapes and grow each by 12 nm north and south
metal = db.Region(top.begin_shapes_rec(m4)).merged()
cuts = db.Region(top.begin_shapes_rec(v4))
grown = db.Region()
step = int(round(0.012 / dbu))
for polygon in metal.each():
    box = polygon.bbox()
    if not polygon.is_box():
        continue
    if abs(box.height() * dbu - 0.096) > 1e-6 or abs(box.width() * dbu - 0.216) > 1e-6:
        continue
    if db.Region(polygon).interacting(cuts).is_empty():
        continue
    grown.insert(db.Box(box.left, box.bottom - step, box.right, box.top + step))
top.shapes(m4).insert(grown)
layout.write(target)
print(f"pads grown: {grown.count()}")
