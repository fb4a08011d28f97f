# Hand-off layout read back

import sys

import klayout.db as db

path = sys.argv[1]
layout = db.Layout()
layout.read(path)
top = layout.top_cells()
if len(top) != 1 or top[0].name != "yildun_btt":
    print(f"views: FAIL, {path} has top cells {[cell.name for cell in top]}")
    sys.exit(1)
box = top[0].dbbox()
print(f"views: ok, {path} has the top cell yildun_btt of {box.width():.2f} x {box.height():.2f} um")
if abs(box.width() - 1823.52) > 0.01 or abs(box.height() - 1149.12) > 0.01:
    print("views: FAIL, the layout is not the outline")
    sys.exit(1)
