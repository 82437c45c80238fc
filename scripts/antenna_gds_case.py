# Small layouts for the self-test of scripts/antenna_gds.py, run by KLayout:
#   klayout -b -r scripts/antenna_gds_case.py -rd cells=STDCELL_GDS -rd case=NAME -rd output=GDS
# Each case is one sg13g2_inv_1, whose input gate area is 0.2418 um2 in the kit's LEF:
#   bare        the cell alone
#   high_diode  a 1000 um Metal1 wire on the input (about 1,360 times the gate area), and an
#               sg13g2_antennanp that only a Metal2 bridge joins to the wire
#   low_diode   the same wire, ending on the diode's own Metal1 pin
import pya

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)

layout = pya.Layout()
layout.dbu = 0.001
layout.read(cells)
inverter = layout.cell("sg13g2_inv_1")
diode = layout.cell("sg13g2_antennanp")
if inverter is None or diode is None:
    raise RuntimeError("antenna_gds_case: sg13g2_inv_1 or sg13g2_antennanp missing from " + cells)
top = layout.create_cell("antenna_case")
top.insert(pya.DCellInstArray(inverter.cell_index(), pya.DTrans(0, 0)))
m1 = layout.layer(*METAL1)
v1 = layout.layer(*VIA1)
m2 = layout.layer(*METAL2)

# The wire leaves the input pin (0.31 1.52 0.625 1.85) to the west, between the cell's
# supply shapes, so that it touches no other pin of the inverter.
if case in ("high_diode", "low_diode"):
    length = 1000.0
    diode_x = -length - 2.0
    top.insert(pya.DCellInstArray(diode.cell_index(), pya.DTrans(diode_x, 0)))
    # The diode's pin spans 0.38 to 1.05 in x and 0.57 to 2.41 in y in the cell
    pin_x0, pin_x1 = diode_x + 0.38, diode_x + 1.05
    if case == "low_diode":
        top.shapes(m1).insert(pya.DBox(pin_x0 + 0.1, 1.52, 0.625, 1.85))
    else:
        top.shapes(m1).insert(pya.DBox(-length, 1.52, 0.625, 1.85))
        top.shapes(v1).insert(pya.DBox(-length + 0.1, 1.59, -length + 0.29, 1.78))
        top.shapes(v1).insert(pya.DBox(pin_x0 + 0.2, 1.59, pin_x0 + 0.39, 1.78))
        top.shapes(m2).insert(pya.DBox(pin_x0 + 0.1, 1.52, -length + 0.39, 1.85))
elif case != "bare":
    raise RuntimeError("antenna_gds_case: unknown case " + case)

options = pya.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(output, options)
