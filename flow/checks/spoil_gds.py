"""Bad input for the wells check: $PYTHON_EXE flow/checks/spoil_gds.py IN.gds OUT.gds (two n-wells of different nets 1 um apart)."""

import sys

import klayout.db as db


def main():
    source, target = sys.argv[1:3]
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    nwell = layout.layer(31, 0)

    # Two unconnected wells in the keep-out, where nothing else is drawn
    box = top.dbbox()
    x = box.left + 0.40 * box.width()
    y = box.bottom + 0.35 * box.height()
    top.shapes(nwell).insert(db.DBox(x - 3.0, y - 1.0, x - 0.5, y + 1.0))
    top.shapes(nwell).insert(db.DBox(x + 0.5, y - 1.0, x + 3.0, y + 1.0))
    layout.write(target)
    print(f"spoil: two n-wells 1.0 um apart at {x:.1f},{y:.1f} um in {target}")


if __name__ == "__main__":
    main()
