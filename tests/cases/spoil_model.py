"""Faster clock-to-output on one port of a timing model."""
import re
import sys

source, target, port, change = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
print(f"spoil_model: reading {source}", flush=True)
with open(source) as model:
    lines = model.read().split("\n")

# Find the port's group and shift its cell_rise and cell_fall values
start = next((index for index, line in enumerate(lines) if line.strip() == f'pin("{port}") {{'), None)
if start is None:
    sys.exit(f"spoil_model: {source} has no pin {port}")
table = None
changed = 0
for index in range(start + 1, len(lines)):
    stripped = lines[index].strip()
    if stripped.startswith("pin(") or stripped.startswith("bus("):
        break
    if stripped.startswith("cell_rise") or stripped.startswith("cell_fall"):
        table = stripped
    elif table and stripped.startswith("values("):
        values = re.search(r'values\("([^"]*)"\)', stripped).group(1)
        shifted = ",".join(f"{float(value) + change:.5f}" for value in values.split(","))
        lines[index] = lines[index].replace(values, shifted)
        changed += 1
        table = None
    elif stripped.startswith(("rise_transition", "fall_transition")):
        table = None
if changed == 0:
    sys.exit(f"spoil_model: pin {port} has no delay table")
print(f"spoil_model: {changed} delay tables of {port} moved by {change} ps", flush=True)

with open(target, "w") as model:
    model.write("\n".join(lines))
print(f"spoil_model: wrote {target}", flush=True)
