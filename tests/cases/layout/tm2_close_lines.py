# TopMetal2 spacing cases

import os

import klayout.db as db

# Each case is two parallel lines: first width, second width, spacing, run
# length (um), and whether the wide-line spacing rule must flag it.
CASES = [
    (6.0, 6.0, 4.0, 60.0, True),
    (6.0, 3.0, 4.0, 60.0, True),
    (6.0, 6.0, 5.0, 60.0, False),
    (6.0, 6.0, 4.0, 40.0, False),
    (4.0, 4.0, 4.0, 60.0, False),
    (10.0, 10.0, 2.5, 50.0, False),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_cases")
metal = layout.layer(134, 0)

# Draw the cases in a column, 100 um apart
for index, (first, second, spacing, run, flagged) in enumerate(CASES):
    bottom = index * 100.0
    top.shapes(metal).insert(db.DBox(0.0, bottom, run, bottom + first))
    top.shapes(metal).insert(db.DBox(0.0, bottom + first + spacing, run, bottom + first + spacing + second))
    verdict = "violation" if flagged else "clean"
    print(f"case {index}: {first:g} and {second:g} um lines {spacing:g} um apart over {run:g} um at y = {bottom:g}, {verdict}")

output = os.environ["CASE_OUT"]
layout.write(output)
print(f"wrote {output}, {sum(case[4] for case in CASES)} violations expected")
