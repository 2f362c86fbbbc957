#!/usr/bin/env python3
"""Antenna test layouts for scripts/check_antenna.sh

Writes three GDS files, each with one top cell, antenna_case:
  check_antenna_allowed.gds  a gate on 100 um2 of Metal1 (ratio 100), and a gate on
                             300 um2 of Metal1 with a diode on that same Metal1
  check_antenna_plain.gds    the allowed layout and a gate on 300 um2 of Metal1 with no
                             diode (ratio 300 against 200: both decks flag it)
  check_antenna_late.gds     the allowed layout and a gate on 300 um2 of Metal1 whose
                             diode joins it only through Via1 and Metal2 (the kit's deck
                             counts the diode and passes it; the stricter deck flags it)
Every gate is 1 x 1 um of GatPoly over Activ.
"""

import os
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)


def box(cell, layout, layer, x0, y0, x1, y1):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))


def gate_with_plate(cell, layout, x, metal_area, diode):
    """A 1 x 1 um gate at x, its poly contacted to a Metal1 plate of metal_area um2.

    diode: None, 'same' (a diode contacted to the plate itself) or 'late' (a diode on a
    Metal1 island of its own, joined to the plate by Via1 and Metal2).
    """
    # Transistor: Activ 3 x 1 um, GatPoly 1 um wide across it, reaching 2 um below to a pad
    box(cell, layout, ACTIV, x, 0, x + 3, 1)
    box(cell, layout, GATPOLY, x + 1, -2, x + 2, 1.2)
    box(cell, layout, CONT, x + 1.42, -1.58, x + 1.58, -1.42)
    # Metal1 plate, 10 um wide, from the contact downwards
    height = metal_area / 10.0
    box(cell, layout, METAL1, x - 4, -1.7 - height + 0.4, x + 6, -1.3)
    if diode is None:
        return
    # Diode: Activ 1 x 1 um with no GatPoly over it, 1 um2 against the 0.16 um2 that counts
    dy = -1.7 - height - 3
    box(cell, layout, ACTIV, x + 1, dy, x + 2, dy + 1)
    box(cell, layout, CONT, x + 1.42, dy + 0.42, x + 1.58, dy + 0.58)
    if diode == "same":
        # The plate reaches down over the diode's contact
        box(cell, layout, METAL1, x + 1, dy, x + 2, -1.7 - height + 0.4)
    else:
        # A Metal1 island over the diode, joined to the plate only through Metal2
        box(cell, layout, METAL1, x + 1, dy, x + 2, dy + 1)
        box(cell, layout, VIA1, x + 1.405, dy + 0.405, x + 1.595, dy + 0.595)
        box(cell, layout, VIA1, x + 1.405, -1.7 - height + 0.405 + 0.5, x + 1.595, -1.7 - height + 0.595 + 0.5)
        box(cell, layout, METAL2, x + 1.2, dy + 0.2, x + 1.8, -1.7 - height + 1.3)


def write(path, gates):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    for x, area, diode in gates:
        gate_with_plate(top, layout, x, area, diode)
    layout.write(path)
    print(f"check_antenna_case: wrote {path} with {len(gates)} gates")


ALLOWED = [(0, 100.0, None), (40, 300.0, "same")]
folder = sys.argv[1] if len(sys.argv) > 1 else "build/checks/antenna_case"
os.makedirs(folder, exist_ok=True)
write(os.path.join(folder, "check_antenna_allowed.gds"), ALLOWED)
write(os.path.join(folder, "check_antenna_plain.gds"), ALLOWED + [(80, 300.0, None)])
write(os.path.join(folder, "check_antenna_late.gds"), ALLOWED + [(120, 300.0, "late")])
