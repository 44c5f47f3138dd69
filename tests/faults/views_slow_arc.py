#!/usr/bin/env python3
"""Copy of a timing view whose clock-to-output arcs of one pin are scaled.

usage: views_slow_arc.py LIB PIN FACTOR > COPY
"""

import re
import sys

path, pin, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(path).read()
start = text.find(f'pin("{pin}")')
if start < 0:
    sys.exit(f"views_slow_arc: no pin {pin} in {path}")
end = text.find("\n    pin(", start + 1)
end = len(text) if end < 0 else end
body = text[start:end]


def scale(group):
    """The delay tables of one arc, times the factor; its slew tables stay."""
    return re.sub(r'(cell_(?:rise|fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)"',
                  lambda table: table.group(1) + ",".join(f"{float(v) * factor:.5f}" for v in table.group(2).split(",")) + '"',
                  group.group(0))


arcs = re.compile(r'timing\(\) \{\s*related_pin : "\w+";\s*timing_type : rising_edge;.*?\n      \}', re.S)
slowed, count = arcs.subn(scale, body)
if not count:
    sys.exit(f"views_slow_arc: {pin} has no clock-to-output arc in {path}")
sys.stdout.write(text[:start] + slowed + text[end:])
