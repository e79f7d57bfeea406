# Test layouts for the strict antenna check (make check-antenna-gds-case), run by KLayout:
#   klayout -b -r scripts/antenna_case.py -rd out=FILE.gds -rd kind=bad|near|good
# One transistor gate of 0.2 um2 (0.2 x 1 um) has a contact stack up to a Metal4 plate of 55 um2
# beside it. Its driver, a diffusion 70 um away, is stacked up to Metal5 and joins the plate only
# through a Metal5 bridge and one Via4. In the bad layout the gate's wires up to Metal4 thus hold no
# diode or driver, and their Metal4 area over the gate area is about 280 against the limit of 200;
# the kit's antenna deck passes it, since the driver lies on the net at Metal5. The near layout has a
# plate of 40 um2 (about 209, over the limit but within the 220 that may stand). In the good layout
# a Metal4 wire joins the plate to the driver's stack as well, so the driver protects the gate from
# Metal4 on, and the strict deck must find nothing. Layer numbers are the kit's drawing layers.
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")
ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, VIA2, METAL3, VIA3, METAL4, VIA4, METAL5 = (
    layout.layer(number, 0) for number in (1, 5, 6, 8, 19, 10, 29, 30, 49, 50, 66, 67))


def box(layer, x1, y1, x2, y2):
    top.shapes(layer).insert(pya.Box(round(x1 * 1000), round(y1 * 1000), round(x2 * 1000), round(y2 * 1000)))


if kind not in ("bad", "near", "good"):  # noqa: F821 (set by -rd)
    raise ValueError("kind must be bad, near or good")
stack = [(CONT, METAL1), (VIA1, METAL2), (VIA2, METAL3), (VIA3, METAL4)]
# the gate and its poly landing
box(ACTIV, 0, 0, 2, 1)
box(GATPOLY, 0.9, -0.5, 1.1, 2.0)
box(GATPOLY, 0.7, 1.5, 1.3, 2.1)
for cut, metal in stack:
    box(cut, 0.9, 1.7, 1.06, 1.86)
    box(metal, 0.7, 1.5, 1.3, 2.1)
# the Metal4 plate on the gate
box(METAL4, 0, 3, 55, 3.72 if kind == "near" else 4)  # noqa: F821
box(METAL4, 0.7, 1.5, 1.3, 4)
# the driver's diffusion, stacked to Metal5, and the Metal5 bridge down to the plate
box(ACTIV, 70, 0, 72, 2)
for cut, metal in stack + [(VIA4, METAL5)]:
    box(cut, 70.9, 0.9, 71.06, 1.06)
    box(metal, 70.5, 0.5, 71.5, 1.5)
box(METAL5, 50, 0.5, 71.5, 1.5)
box(METAL5, 50, 0.5, 51, 4)
box(VIA4, 50.4, 3.4, 50.56, 3.56)
if kind == "good":  # noqa: F821
    box(METAL4, 54, 0.5, 71.5, 1.5)
    box(METAL4, 54, 0.5, 55, 4)
layout.write(out)  # noqa: F821
