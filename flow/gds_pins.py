#!/usr/bin/env python3
# ============================================================================
# gds_pins.py
# Pin shapes copied to the drawing datatype
# ============================================================================
"""Usage: gds_pins.py GDS

sky130 metal layers li1 to met5 are 67 to 72, with pins on datatype 16 and
drawing on 20. The top cell's pin shapes are copied to drawing in place.
"""

import sys

import klayout.db as kdb

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METAL_LAYERS = range(67, 73)


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    path = sys.argv[1]
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()

    copied = 0
    for metal in METAL_LAYERS:
        pin_layer = layout.find_layer(metal, PIN_DATATYPE)
        if pin_layer is None:
            continue
        pins = top.shapes(pin_layer)
        top.shapes(layout.layer(metal, DRAWING_DATATYPE)).insert(pins)
        copied += pins.size()
        print(f"gds_pins: layer {metal}: {pins.size()} pin shapes")

    if not copied:
        print(f"gds_pins: {path} has no pin shapes on datatype {PIN_DATATYPE}")
        return 1
    layout.write(path)
    print(f"gds_pins: {copied} pin shapes copied to datatype {DRAWING_DATATYPE}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
