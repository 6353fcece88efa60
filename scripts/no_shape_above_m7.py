import os
import re
import sys

import klayout.db as db

check = "no_shape_above_m7"
above = ["V7", "M8", "V8", "M9", "V9"]


def fail(reason):
    print(f"CHECK {check} FAIL {reason}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: no_shape_above_m7.py GDS REPORT")
gds, report_path = sys.argv[1:]
if not os.path.isfile(gds):
    fail(f"no layout {gds}")

# layer numbers from the platform's layer map
layer_map_path = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt")
if not os.path.isfile(layer_map_path):
    fail(f"no layer map {layer_map_path}")
entries = re.findall(r"'([A-Za-z0-9]+)(?:\.\w+)? : (\d+)/(\d+)'", open(layer_map_path).read())
numbers = {}
for name, number, _ in entries:
    numbers.setdefault(name, set()).add(int(number))
missing = [name for name in above + ["M1", "M7"] if name not in numbers]
if missing:
    fail(f"the layer map has no {', '.join(missing)}")

layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"cannot read {gds}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{gds} has {len(tops)} top cells")
top = tops[0]


# Every datatype on a layer's number counts, drawing, pin and label alike. Shapes are counted flat.
def shapes_on(name, first_only=False):
    count = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in numbers[name]:
            continue
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            count += 1
            if first_only:
                return count
            iterator.next()
    return count


if shapes_on("M1", first_only=True) == 0 or shapes_on("M7", first_only=True) == 0:
    fail(f"{gds} has nothing on M1 or M7, so it is not a layout of the block")

counts = {name: shapes_on(name) for name in above}
lines = [f"Shapes above M7 in {gds}, top cell {top.name}, layers from {layer_map_path}", ""]
lines += [f"{'layer':8} {'GDS layer':10} {'shapes':>8}"]
for name in above:
    layers = ",".join(str(number) for number in sorted(numbers[name]))
    lines.append(f"{name:8} {layers:10} {counts[name]:8}")
total = sum(counts.values())
lines += ["", f"total {total}"]
with open(report_path, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"{check}: layout {gds}, top cell {top.name}")

print(f"FIGURE shapes_above_m7 {total}")
if total:
    fail(f"{total} shapes above M7 in {gds}: " + ", ".join(f"{name} {counts[name]}" for name in above if counts[name]))
print(f"CHECK {check} PASS")
