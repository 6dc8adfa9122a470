# TopMetal2 wide-line spacing check

import os
import sys

import klayout.db as db

# The kit states this rule as TM2.bR (SG13G2 Layout Rules, section 5.25,
# TopMetal2), but its deck runs it only among the recommended rules. The kit
# has no such rule for TopMetal1 (only TM1.a and TM1.b), so that layer is not
# checked.
WIDTH = 5.0
SPACE = 5.0
RUN = 50.0
TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)

# Runs out to this distance are measured to report the closest spacing
SEARCH = 20.0

# Take the layout from the command line, CHECK_GDS or FLOW_DIR in that order
if len(sys.argv) > 1:
    gds = sys.argv[1]
elif "CHECK_GDS" in os.environ:
    gds = os.environ["CHECK_GDS"]
else:
    gds = os.path.join(os.environ["FLOW_DIR"], "final.gds")
if not os.path.exists(gds):
    print(f"FAIL tm2_spacing: {gds} does not exist")
    sys.exit(1)

# Read the drawing layer alone
print(f"checking {gds}")
options = db.LoadLayoutOptions()
options.layer_map.map(db.LayerInfo(*TOPMETAL2), 0)
options.layer_map.map(db.LayerInfo(*INDUCTOR), 1)
options.create_other_layers = False
layout = db.Layout()
layout.read(gds, options)
top = layout.top_cell()
dbu = layout.dbu


def drawn(layer):
    index = layout.find_layer(*layer)
    return db.Region() if index is None else db.Region(top.begin_shapes_rec(index))


# Merge the lines
metal = drawn(TOPMETAL2)
shapes = metal.count()
metal.merge()
print(f"top cell {top.name}, {shapes} TopMetal2 shapes in {metal.count()} merged polygons")

# Keep the parts wider than the limit
# Shrinking by half the width and growing back removes every part that is
# 5 um wide or less. Inductor areas are left out, as in the kit's deck.
half = round(WIDTH / 2 / dbu)
wide = (metal - drawn(INDUCTOR)).sized(-half).sized(half)
if wide.is_empty():
    print(f"FAIL tm2_spacing: no TopMetal2 line wider than {WIDTH:g} um in {gds}")
    sys.exit(1)
print(f"{wide.count()} polygons with parts wider than {WIDTH:g} um, {wide.area() * dbu * dbu / 1e6:.3f} mm2")


# Pair each wide part with every line beside it
# The projection must exceed the run length, so 1 nm is added as the kit does.
# Shielding is turned off, because each wide part lies on its own drawn line,
# which would shield it and hide every pair.
def side_by_side(distance):
    pairs = metal.separation_check(wide, round(distance / dbu), False, db.Region.Euclidian, None,
                                   round(RUN / dbu) + 1, None, False)
    unique = {}
    for pair in pairs.each():
        edges = sorted([(pair.first.p1.x, pair.first.p1.y, pair.first.p2.x, pair.first.p2.y),
                        (pair.second.p1.x, pair.second.p1.y, pair.second.p2.x, pair.second.p2.y)])
        key = tuple(tuple(sorted([edge[:2], edge[2:]])) for edge in edges)
        unique[key] = pair
    return list(unique.values())


# Measure the runs nearby
nearby = side_by_side(SEARCH)
print(f"{len(nearby)} pairs of edges run side by side for over {RUN:g} um within {SEARCH:g} um")
if nearby:
    print(f"closest side-by-side spacing {min(pair.distance() for pair in nearby) * dbu:.3f} um")

# List the runs closer than the limit
close = sorted(side_by_side(SPACE), key=lambda pair: pair.distance())
for pair in close[:10]:
    box = pair.bbox()
    print(f"  {pair.distance() * dbu:.3f} um apart over ({box.left * dbu:.2f}, {box.bottom * dbu:.2f})"
          f" to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
if close:
    print(f"FAIL tm2_spacing: {len(close)} runs closer than {SPACE:g} um beside a line wider than {WIDTH:g} um")
    sys.exit(1)
print(f"PASS tm2_spacing: every run of over {RUN:g} um beside a line wider than {WIDTH:g} um is at least {SPACE:g} um")
