"""Small layouts for the self-test of scripts/gds_antenna.py, one GDS per case."""

import argparse
import os

import klayout.db as db

LAYERS = {
    "diff": (65, 20),
    "tap": (65, 44),
    "poly": (66, 20),
    "licon": (66, 44),
    "li1": (67, 20),
    "li1_pin": (67, 16),
    "mcon": (67, 44),
    "met1": (68, 20),
    "via": (68, 44),
    "met2": (69, 20),
    "via2": (69, 44),
    "met3": (70, 20),
    "met3_pin": (70, 16),
    "via3": (70, 44),
    "met4": (71, 20),
    "via4": (71, 44),
    "met5": (72, 20),
}


class Case:
    def __init__(self, name):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell(name)
        self.cells = {}

    def box(self, cell, layer, left, bottom, right, top):
        index = self.layout.layer(*LAYERS[layer])
        cell.shapes(index).insert(db.DBox(left, bottom, right, top))

    def place(self, cell, x, y):
        self.top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DVector(x, y))))

    # One nmos gate of 0.15 x 0.5 um (0.075 um2) with its poly contact and an li1 pad
    # at (0.22 0.66 0.48 0.93). Its source and drain are left floating.
    def gate_cell(self):
        if "gate" in self.cells:
            return self.cells["gate"]
        cell = self.layout.create_cell("sky130_case__nmos")
        self.box(cell, "diff", 0, 0, 0.70, 0.50)
        self.box(cell, "poly", 0.275, -0.13, 0.425, 0.63)
        self.box(cell, "poly", 0.185, 0.63, 0.515, 0.96)
        self.box(cell, "licon", 0.265, 0.71, 0.435, 0.88)
        self.box(cell, "li1", 0.22, 0.66, 0.48, 0.93)
        self.box(cell, "li1_pin", 0.22, 0.66, 0.48, 0.93)
        self.box(cell, "tap", 1.0, 0, 1.4, 0.5)
        self.cells["gate"] = cell
        return cell

    # 0.63 x 0.69 um of diffusion (0.4347 um2, as in sky130_fd_sc_hd__diode_2) with an
    # li1 pad at (0.19 0.19 0.44 0.50)
    def diode_cell(self):
        if "diode" in self.cells:
            return self.cells["diode"]
        cell = self.layout.create_cell("sky130_case__diode")
        self.box(cell, "diff", 0, 0, 0.63, 0.69)
        self.box(cell, "licon", 0.23, 0.26, 0.40, 0.43)
        self.box(cell, "li1", 0.19, 0.19, 0.44, 0.50)
        self.cells["diode"] = cell
        return cell

    def via_cell(self):
        if "via" in self.cells:
            return self.cells["via"]
        cell = self.layout.create_cell("VIA_M1M2_CASE")
        self.box(cell, "met1", -0.15, -0.145, 0.15, 0.145)
        self.box(cell, "via", -0.075, -0.075, 0.075, 0.075)
        self.box(cell, "met2", -0.15, -0.155, 0.15, 0.155)
        self.cells["via"] = cell
        return cell

    # A gate at the origin routed up to a met3 wire of the given length. The wire is
    # drawn as two overlapping pieces with a pin on its start, so that its side area
    # is right only when the shapes are merged.
    def routed_gate(self, wire_length):
        self.place(self.gate_cell(), 0, 0)
        self.box(self.top, "mcon", 0.265, 0.71, 0.435, 0.88)
        self.box(self.top, "met1", 0.22, 0.65, 0.48, 0.94)
        self.place(self.via_cell(), 0.35, 0.795)
        self.box(self.top, "via2", 0.25, 0.695, 0.45, 0.895)
        end = 0.2 + wire_length
        middle = 0.2 + wire_length / 2
        self.box(self.top, "met3", 0.2, 0.645, middle + 0.5, 0.945)
        self.box(self.top, "met3", middle - 0.5, 0.645, end, 0.945)
        self.box(self.top, "met3_pin", 0.2, 0.645, 1.0, 0.945)
        return end

    # Diodes in a row above the gate, joined by a met1 wire at y 2.2 to 2.5
    def diode_row(self, count, x_start):
        for index in range(count):
            x = x_start + index
            self.place(self.diode_cell(), x, 2.0)
            self.box(self.top, "mcon", x + 0.23, 2.26, x + 0.40, 2.43)
        self.box(self.top, "met1", 0.22, 2.2, x_start + count, 2.5)

    # A floating stack from met3 to met5, so that every layer is present
    def upper_stack(self, x):
        self.box(self.top, "met3", x, 0, x + 1.6, 1.6)
        self.box(self.top, "via3", x + 0.3, 0.3, x + 0.5, 0.5)
        self.box(self.top, "met4", x, 0, x + 1.6, 1.6)
        self.box(self.top, "via4", x + 0.4, 0.4, x + 1.2, 1.2)
        self.box(self.top, "met5", x, 0, x + 1.6, 1.6)


def over(case):
    case.routed_gate(40)
    case.upper_stack(60)


def under(case):
    case.routed_gate(10)
    case.upper_stack(60)


def diodes(count):
    def build(case):
        case.routed_gate(40)
        case.box(case.top, "met1", 0.22, 0.65, 0.48, 2.5)
        case.diode_row(count, 1.0)
        case.upper_stack(60)
    return build


# The diodes reach the gate only through met4, so the met3 wire sees none of them.
def late_diodes(case):
    end = case.routed_gate(40)
    case.diode_row(5, 1.0)
    case.place(case.via_cell(), 5.8, 2.35)
    case.box(case.top, "via2", 5.7, 2.25, 5.9, 2.45)
    case.box(case.top, "met3", 5.6, 2.2, 6.0, 2.5)
    case.box(case.top, "via3", 5.7, 2.25, 5.9, 2.45)
    case.box(case.top, "via3", end - 0.3, 0.695, end - 0.1, 0.895)
    case.box(case.top, "met4", 5.6, 2.2, end, 2.5)
    case.box(case.top, "met4", end - 0.4, 0.645, end, 2.5)
    case.upper_stack(60)


# The routed gate is under its limit. A cell of its own, placed twice, holds a gate on
# 50 um of li1 that no routing reaches, which is over the li1 limit.
def kit_own(case):
    case.routed_gate(10)
    cell = case.layout.create_cell("sky130_case__longli")
    gate = case.gate_cell()
    cell.insert(db.DCellInstArray(gate.cell_index(), db.DTrans()))
    case.box(cell, "li1", 0.22, 0.66, 50.0, 0.93)
    case.place(cell, 0, 5)
    case.place(cell, 0, 8)
    case.upper_stack(60)


def no_met5(case):
    case.routed_gate(10)


def no_gate(case):
    case.place(case.diode_cell(), 0, 8)
    case.box(case.top, "met1", 0, 0, 5, 0.3)
    case.box(case.top, "li1", 0, 0, 5, 0.3)
    case.box(case.top, "poly", 0, 2, 5, 2.3)
    case.box(case.top, "diff", 0, 4, 5, 4.3)
    case.box(case.top, "tap", 0, 6, 5, 6.3)
    case.box(case.top, "licon", 0.1, 0.1, 0.27, 0.27)
    case.box(case.top, "mcon", 0.1, 0.1, 0.27, 0.27)
    case.box(case.top, "met2", 0, 0, 5, 0.3)
    case.box(case.top, "via", 0.1, 0.1, 0.25, 0.25)
    case.box(case.top, "via2", 0.1, 0.1, 0.3, 0.3)
    case.upper_stack(60)


CASES = {
    "over": over,
    "under": under,
    "diode2": diodes(2),
    "diode5": diodes(5),
    "diode11": diodes(11),
    "late_diodes": late_diodes,
    "kit_own": kit_own,
    "no_met5": no_met5,
    "no_gate": no_gate,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)

    for name, build in CASES.items():
        case = Case(name)
        build(case)
        case.layout.write(os.path.join(args.folder, name + ".gds"))
    print(f"make_cases: {len(CASES)} layouts in {args.folder}")


if __name__ == "__main__":
    main()
