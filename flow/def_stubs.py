# ============================================================================
# def_stubs.py : short routed stubs written for the GDS merge
# ============================================================================
# The router leaves a few stubs a few nm long with a zero extension at one
# end. KLayout's DEF reader puts that zero extension at the other end than
# the database does, so the GDS misses up to 9 nm of metal that the database
# holds (sign-off's gds/wires, run 10). Such a stub is written with the
# default extension at both ends, which covers the database's shape and adds
# nothing beyond the wire it belongs to.

import re
import sys

def_file = sys.argv[1]
shortest = 9

point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(\s+0)?\s*\)")

with open(def_file) as handle:
    text = handle.read()
start = text.find("\nNETS ")
end = text.find("\nEND NETS", start)
if start < 0 or end < 0:
    sys.exit(f"def_stubs: no NETS section in {def_file}")

# Consecutive points with only blanks between them bound one segment. A stub
# with zero extension at both ends reads alike in both tools.
zeros = []
last = None
last_x = last_y = None
for match in point.finditer(text, start, end):
    x, y = match.group(1), match.group(2)
    if last is not None and text[last.end():match.start()].strip() == "":
        x = last_x if x == "*" else x
        y = last_y if y == "*" else y
        short = abs(int(x) - int(last_x)) + abs(int(y) - int(last_y)) < shortest
        if short and bool(last.group(3)) != bool(match.group(3)):
            zeros.append((last if last.group(3) else match).span(3))
    last = match
    last_x = last_x if match.group(1) == "*" and last_x is not None else match.group(1)
    last_y = last_y if match.group(2) == "*" and last_y is not None else match.group(2)

for first, final in sorted(set(zeros), reverse=True):
    text = text[:first] + text[final:]
with open(def_file, "w") as handle:
    handle.write(text)
print(f"def_stubs: {len(set(zeros))} stub ends under {shortest} nm given the default extension in {def_file}")
