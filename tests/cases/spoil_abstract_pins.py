"""Moved pin and taller SIZE in a copy of an abstract."""
import re
import sys

source, target = sys.argv[1:3]
print(f"spoil_abstract_pins: reading {source}", flush=True)
with open(source) as lef:
    lines = lef.read().split("\n")

# Raise the height by 0.4 um, as an abstract edited to a new outline without a new layout would be
for index, line in enumerate(lines):
    match = re.match(r"(\s*SIZE\s+\S+\s+BY\s+)(\S+)(\s*;.*)", line)
    if match:
        lines[index] = f"{match.group(1)}{float(match.group(2)) + 0.4:.3f}{match.group(3)}"
        print(f"spoil_abstract_pins: {line.strip()} made {lines[index].strip()}", flush=True)
        break
else:
    sys.exit(f"spoil_abstract_pins: {source} has no SIZE")

# Move the first M5 pin one track east
layer = None
for index, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["LAYER"]:
        layer = words[1]
    elif words[:1] == ["RECT"] and layer == "M5":
        x1, y1, x2, y2 = (float(value) for value in words[1:5])
        lines[index] = re.sub(r"RECT.*", f"RECT  {x1 + 0.048:.3f} {y1:.3f} {x2 + 0.048:.3f} {y2:.3f} ;", line)
        print(f"spoil_abstract_pins: {line.strip()} moved to {lines[index].strip()}", flush=True)
        break
else:
    sys.exit(f"spoil_abstract_pins: {source} has no M5 pin")

with open(target, "w") as lef:
    lef.write("\n".join(lines))
print(f"spoil_abstract_pins: wrote {target}", flush=True)
