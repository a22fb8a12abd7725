# ============================================================================
# gds_same.py
# Compares the geometry of two GDS files
# ============================================================================
# Usage: $PYTHON_EXE scripts/gds_same.py A.gds B.gds
# Reads both files with KLayout and compares their layers, cells, instances,
# shapes and properties (pya.LayoutDiff), so that the time stamps which GDS
# writes into every structure do not count. Prints SAME or DIFFER and exits
# 0 only for SAME; a file that cannot be read ends the script with an error.

import sys

import pya


def main() -> int:
    if len(sys.argv) != 3:
        print("usage: gds_same.py A.gds B.gds", file=sys.stderr)
        return 2
    first, second = sys.argv[1], sys.argv[2]
    layouts = []
    for path in (first, second):
        layout = pya.Layout()
        layout.read(path)
        if layout.cells() == 0:
            print(f"DIFFER: {path} holds no cell", file=sys.stderr)
            return 1
        layouts.append(layout)
    same = pya.LayoutDiff().compare(layouts[0], layouts[1], 0)
    verdict = "SAME" if same else "DIFFER"
    print(f"{verdict} {first} ({layouts[0].cells()} cells) {second} ({layouts[1].cells()} cells)")
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
