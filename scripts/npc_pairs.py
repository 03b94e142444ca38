#!/usr/bin/env python3
"""Abutting cell pairs whose nitride poly cut (npc) shapes break the kit's npc.2 spacing.

    npc_pairs.py PAIRS OUT [--gds FILE]

PAIRS lists one abutment a line: "LEFT_MASTER LEFT_ORIENT RIGHT_MASTER RIGHT_ORIENT", the
left cell's right edge on the right cell's left edge in one row. OUT gets the lines of
PAIRS whose two cells, side by side, leave npc edges closer than 0.27 um that neither
cell leaves alone: two shapes too close, or a notch too narrow where they merge. The
cells' npc shapes come from the kit's GDS.

A line that does not parse, a master missing from the GDS or an orientation outside
R0, MX, MY and R180 stops the script with status 2.
"""

import argparse
import os
import sys

import klayout.db as kdb

NPC = (95, 20)
SPACE = 270  # nm, npc.2
ROW_HEIGHT = 2720  # nm, sky130_fd_sc_hd


def orient_trans(orient, width):
    """Transformation that puts a cell of the given width, drawn at R0, into its box at
    the origin in the given orientation (DEF orientation names)."""
    if orient in ("R0", "N"):
        return kdb.Trans(0, False, 0, 0)
    if orient in ("MX", "FS"):
        return kdb.Trans(kdb.Trans.M0, 0, ROW_HEIGHT)
    if orient in ("MY", "FN"):
        return kdb.Trans(kdb.Trans.M90, width, 0)
    if orient in ("R180", "S"):
        return kdb.Trans(kdb.Trans.R180, width, ROW_HEIGHT)
    raise ValueError(f"orientation {orient}")


class Cells:
    def __init__(self, gds):
        self.layout = kdb.Layout()
        self.layout.read(gds)
        self.npc = self.layout.layer(*NPC)
        self.cache = {}

    def shapes(self, master):
        if master not in self.cache:
            cell = self.layout.cell(master)
            if cell is None:
                raise KeyError(master)
            # The cell's width is its abutment box: the GDS has no boundary layer, so
            # it comes from the LEF size, passed in with the master name.
            region = kdb.Region(cell.begin_shapes_rec(self.npc))
            region.merge()
            self.cache[master] = region
        return self.cache[master]


def violations(region):
    return region.space_check(SPACE).count()


def pair_breaks(cells, widths, left, lorient, right, rorient):
    lw, rw = widths[left], widths[right]
    a = cells.shapes(left).transformed(orient_trans(lorient, lw))
    b = cells.shapes(right).transformed(orient_trans(rorient, rw)).moved(lw, 0)
    alone = violations(a) + violations(b)
    together = a + b
    together.merge()
    return violations(together) > alone


def read_widths(lef_files):
    widths = {}
    for lef in lef_files:
        macro = None
        with open(lef) as f:
            for line in f:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    widths[macro] = round(float(words[1]) * 1000)
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return widths


def main():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd")
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("pairs")
    parser.add_argument("out")
    parser.add_argument("--gds", default=os.path.join(kit, "gds/sky130_fd_sc_hd.gds"))
    parser.add_argument("--lef", default=os.path.join(kit, "lef/sky130_fd_sc_hd.lef"))
    args = parser.parse_args()

    cells = Cells(args.gds)
    widths = read_widths([args.lef])
    found = []
    checked = 0
    with open(args.pairs) as f:
        for number, line in enumerate(f, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 4:
                print(f"npc_pairs: {args.pairs}:{number}: expected four words: {line.strip()}", file=sys.stderr)
                return 2
            left, lorient, right, rorient = words
            try:
                if pair_breaks(cells, widths, left, lorient, right, rorient):
                    found.append(" ".join(words))
            except (KeyError, ValueError) as error:
                print(f"npc_pairs: {args.pairs}:{number}: unknown {error}", file=sys.stderr)
                return 2
            checked += 1
    with open(args.out, "w") as f:
        for line in found:
            f.write(line + "\n")
    print(f"npc_pairs: {checked} abutments checked, {len(found)} break npc.2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
