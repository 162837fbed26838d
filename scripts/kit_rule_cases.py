"""Bad inputs for scripts/kit_rules.py, written as small GDS files into the folder given.

kit_antenna_long_metal2.gds: one gate of 0.1 um2, joined from its poly by a contact, Metal1 and a
    via to a Metal2 line of 40 um2, with no diode: a cumulative ratio of about 400 from Metal2 up.
kit_tm2_narrow_beside_wide.gds: a TopMetal2 line 10 um wide and 100 um long with a line 2 um wide
    and as long 2 um beside it, which TM2.bR forbids (5.0 um beside a line wider than 5.0 um over a
    run of more than 50 um).

Layer numbers are the kit's (libs.tech/klayout/tech/drc/rule_decks/layers_def.drc).
usage: kit_rule_cases.py OUTDIR
"""

import sys
from pathlib import Path

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, TOPMETAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (134, 0)


def layout():
    ly = db.Layout()
    ly.dbu = 0.001
    return ly, ly.create_cell("kenema")


def box(ly, top, layer, x1, y1, x2, y2):
    top.shapes(ly.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))


out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)

ly, top = layout()
box(ly, top, ACTIV, 0, 0, 2, 0.5)
box(ly, top, GATPOLY, 0.9, -0.5, 1.1, 1.0)
box(ly, top, GATPOLY, 0.7, 1.0, 1.3, 1.6)
box(ly, top, CONT, 0.92, 1.22, 1.08, 1.38)
box(ly, top, METAL1, 0.8, 1.1, 1.2, 1.5)
box(ly, top, VIA1, 0.905, 1.205, 1.095, 1.395)
box(ly, top, METAL2, 0.8, 1.1, 1.2, 101.1)
ly.write(str(out / "kit_antenna_long_metal2.gds"))

ly, top = layout()
box(ly, top, TOPMETAL2, 0, 0, 100, 10)
box(ly, top, TOPMETAL2, 0, 12, 100, 14)
ly.write(str(out / "kit_tm2_narrow_beside_wide.gds"))
