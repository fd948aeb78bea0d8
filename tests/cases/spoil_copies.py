"""Pin and reserved track moved off the grid in a copy of an abstract."""
import re
import sys

source, target = sys.argv[1:3]
print(f"spoil_copies: reading {source}", flush=True)
with open(source) as lef:
    lines = lef.read().split("\n")
rect = re.compile(r"(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)")


def rewrite(index, x1, y1, x2, y2):
    match = rect.match(lines[index])
    old = lines[index].strip()
    lines[index] = f"{match.group(1)}{x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f}{match.group(6)}"
    print(f"spoil_copies: {old} made {lines[index].strip()}", flush=True)


# Find the first M5 pin and the first two M7 obstruction stripes
layer = None
in_obstruction = False
pin_line = None
stripes = []
for index, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["OBS"]:
        in_obstruction = True
    elif words[:1] == ["LAYER"]:
        layer = words[1]
    elif words[:1] == ["RECT"] and layer == "M5" and not in_obstruction and pin_line is None:
        pin_line = index
    elif words[:1] == ["RECT"] and layer == "M7" and in_obstruction and len(stripes) < 2:
        stripes.append(index)
if pin_line is None or len(stripes) < 2:
    sys.exit(f"spoil_copies: {source} lacks an M5 pin or two M7 obstructions")

# Shift the pin 0.004 um east, off its track
x1, y1, x2, y2 = (float(value) for value in rect.match(lines[pin_line]).group(2, 3, 4, 5))
rewrite(pin_line, x1 + 0.004, y1, x2 + 0.004, y2)

# Move the reserved track between the two stripes half a track east
x1, y1, x2, y2 = (float(value) for value in rect.match(lines[stripes[0]]).group(2, 3, 4, 5))
rewrite(stripes[0], x1, y1, x2 + 0.032, y2)
x1, y1, x2, y2 = (float(value) for value in rect.match(lines[stripes[1]]).group(2, 3, 4, 5))
rewrite(stripes[1], x1 + 0.032, y1, x2, y2)

with open(target, "w") as lef:
    lef.write("\n".join(lines))
print(f"spoil_copies: wrote {target}", flush=True)
