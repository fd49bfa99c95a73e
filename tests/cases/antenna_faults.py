# antenna_faults.py : writes a small GDS with three gates whose Metal1 plate
# gives antenna ratios of about 800, 210 and 100 (cumulative Metal1 area
# over gate area), a fourth gate of ratio about 800 with a diode joined on
# Metal1, and a fifth of ratio about 800 whose diode only Metal2 joins.
# The strict antenna check must fail the first and the fifth, list the
# second as standing (ratio up to 220) and pass the third and fourth.
# The kit's deck as it stands passes the fifth.
#   $PYTHON_EXE tests/cases/antenna_faults.py OUT.gds
# Layers (GDS layer/datatype) as the kit's antenna deck reads them:
# Activ 1/0, GatPoly 5/0, Cont 6/0, Metal1 8/0, Via1 19/0, Metal2 10/0.
# rejects: 1.00,0.50 161.00,0.50
# stands: 41.00,0.50
import sys
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_faults")
activ, poly, cont, metal1, via1, metal2 = (layout.layer(n, 0) for n in (1, 5, 6, 8, 19, 10))

def um(*values):
    return [round(v * 1000) for v in values]

def gate_with_plate(x0, plate_area, diode=False, diode_on_metal2=False):
    # Transistor: Activ 2.0 x 1.0 um crossed by GatPoly 0.5 um wide, so the
    # gate is 0.5 x 1.0 = 0.5 um2
    top.shapes(activ).insert(db.Box(*um(x0, 0, x0 + 2.0, 1.0)))
    top.shapes(poly).insert(db.Box(*um(x0 + 0.75, -0.5, x0 + 1.25, 2.0)))
    # Poly contact above the Activ, under the plate
    top.shapes(cont).insert(db.Box(*um(x0 + 0.91, 1.5, x0 + 1.09, 1.68)))
    side = plate_area ** 0.5
    top.shapes(metal1).insert(db.Box(*um(x0, 1.3, x0 + side, 1.3 + side)))
    if diode:
        # N+ diffusion of 2 um2 joined to the plate by Metal1
        top.shapes(activ).insert(db.Box(*um(x0, 1.3 + side + 1.0, x0 + 2.0, 1.3 + side + 2.0)))
        top.shapes(cont).insert(db.Box(*um(x0 + 0.91, 1.3 + side + 1.41, x0 + 1.09, 1.3 + side + 1.59)))
        top.shapes(metal1).insert(db.Box(*um(x0 + 0.8, 1.3 + side - 0.1, x0 + 1.2, 1.3 + side + 1.8)))
    if diode_on_metal2:
        # The same diode 5 um above the plate on a Metal1 island of its
        # own, joined to the plate by Via1 and a Metal2 strap
        base = 1.3 + side + 5.0
        top.shapes(activ).insert(db.Box(*um(x0, base, x0 + 2.0, base + 1.0)))
        top.shapes(cont).insert(db.Box(*um(x0 + 0.91, base + 0.41, x0 + 1.09, base + 0.59)))
        top.shapes(metal1).insert(db.Box(*um(x0 + 0.6, base + 0.2, x0 + 1.4, base + 0.8)))
        top.shapes(via1).insert(db.Box(*um(x0 + 0.905, base + 0.405, x0 + 1.095, base + 0.595)))
        top.shapes(via1).insert(db.Box(*um(x0 + 0.905, 1.3 + side - 0.6, x0 + 1.095, 1.3 + side - 0.41)))
        top.shapes(metal2).insert(db.Box(*um(x0 + 0.7, 1.3 + side - 0.8, x0 + 1.3, base + 0.8)))

# Gate area 0.5 um2: plates of 400, 105 and 50 um2 give 800, 210 and 100
gate_with_plate(0.0, 400.0)
gate_with_plate(40.0, 105.0)
gate_with_plate(80.0, 50.0)
gate_with_plate(120.0, 400.0, diode=True)
gate_with_plate(160.0, 400.0, diode_on_metal2=True)
layout.write(sys.argv[1])
