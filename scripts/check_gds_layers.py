# ============================================================================
# check_gds_layers.py : no TopMetal2 shape in the block's GDS
# ============================================================================
import sys

import klayout.db as db

TOP_METAL2 = 134
SELFTEST_BOX = db.Box(0, 0, 10000, 2000)

gds_file = gds  # noqa: F821  (klayout -rd gds=FILE)
selftest = "selftest" in globals() and selftest == "1"  # noqa: F821

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
if top is None:
    print(f"FAIL: {gds_file} has no top cell")
    sys.exit(1)

# With selftest=1 a 10 x 2 um box is drawn on TopMetal2 first, and the check must find it.
if selftest:
    top.shapes(layout.layer(TOP_METAL2, 0)).insert(SELFTEST_BOX)

found = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer != TOP_METAL2:
        continue
    count = sum(1 for _ in top.begin_shapes_rec(index))
    if count:
        print(f"TopMetal2 {info.layer}/{info.datatype}: {count} shapes")
    found += count

print(f"cell {top.name}: {found} shapes on TopMetal2")
if found:
    print("GDS LAYERS FAIL")
    sys.exit(1)
print("GDS LAYERS PASS")
