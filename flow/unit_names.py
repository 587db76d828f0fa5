import re

# A clock tree cell takes the name of the net it drives after its own prefix, so
# clkbuf_leaf_0_vote_array.g_lane[1].lane/clock_gate.gated_clk belongs to the top level.
INSERTED = re.compile(r"clk(buf|load|inv)_")


def unit_of(instance):
    head = re.match(r"[^./]*", instance).group(0)
    if not head or head == instance or INSERTED.match(instance):
        return "top"
    return head


def part_of(instance, split=("warp_engine", "vote_array")):
    """Unit of an instance, with the units named in split taken apart by their first level."""
    unit = unit_of(instance)
    if unit in split:
        parts = re.split(r"[./]", instance)
        return ".".join(parts[:2]) if len(parts) > 2 and "/" in instance else unit
    return unit
