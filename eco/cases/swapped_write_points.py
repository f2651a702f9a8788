# A wrong points file, for make eco-patch-cases
#
# It runs the chamber mask points file but gives each mask register the write logic of the next
# one, so that every register takes another bit of the write data. The patch finder must refuse
# it, since that logic differs from the new netlist's.

SOURCE = "eco/chamber_mask_points.py"
namespace = {}
exec(compile(open(SOURCE).read(), SOURCE, "exec"), namespace)


def points(patch):
    given = []
    original = patch.register_input
    patch.register_input = lambda name, pin, signal: given.append((name, pin, signal))
    namespace["points"](patch)
    patch.register_input = original
    for index, (name, pin, _) in enumerate(given):
        original(name, pin, given[(index + 1) % len(given)][2])
