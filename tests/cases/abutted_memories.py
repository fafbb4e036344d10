#!/usr/bin/env python3
"""Bad-input case of the kit DRC check around the kit's macros (scripts/kit_drc.py).

Writes a GDS whose top cell holds two of the top's memories back to back with no seam, as the spine's
two rows stood before they were set a row apart: the south one upright with its pins down, the north
one mirrored with its pins up, their edges away from the pins touching. The kit's decks must find the
memories' NWell and Metal2 too close there (rules NW.b and M2.b). The memory's layout is read from the
kit at run time; the GDS goes to the build folder only.

Usage: abutted_memories.py OUT.gds   (with a Python that has the klayout module)
"""
import os
import sys

import klayout.db as db

MEMORY = "RM_IHPSG13_2P_256x32_c2_bm_bist"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: abutted_memories.py OUT.gds")
    source = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/gds", MEMORY + ".gds")
    layout = db.Layout()
    layout.read(source)
    memory = layout.cell(MEMORY)
    if memory is None:
        sys.exit(f"abutted_memories: no cell {MEMORY} in {source}")
    top = layout.create_cell("abutted_memories")
    height = memory.dbbox().top
    # South: upright at the origin. North: mirrored about the x axis and lifted by twice the height,
    # so that its top edge, now at its bottom, meets the south one's top edge at y = height.
    top.insert(db.DCellInstArray(memory.cell_index(), db.DTrans(db.DTrans.R0, db.DVector(0, 0))))
    top.insert(db.DCellInstArray(memory.cell_index(), db.DTrans(db.DTrans.M0, db.DVector(0, 2 * height))))
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.select_cell(top.cell_index())
    layout.write(sys.argv[1], options)
    print(f"abutted_memories: two {MEMORY} back to back at y = {height:.3f} um in {sys.argv[1]}")


if __name__ == "__main__":
    main()
