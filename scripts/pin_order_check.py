"""Compare the edge and order of every pin in a DEF with the pin table of release 1.4."""
import re
import sys

table, def_path = sys.argv[1], sys.argv[2]

old = {}
for line in open(table):
    if line.startswith("#"):
        continue
    name, edge, layer, x1, y1, x2, y2 = line.rstrip("\n").split("\t")
    along = (float(y1) + float(y2)) / 2 if edge in ("west", "east") else (float(x1) + float(x2)) / 2
    old.setdefault(edge, []).append((along, name))

text = open(def_path).read()
width, height = map(int, re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text).groups())
section = text[text.index("\nPINS "):text.index("END PINS")]
new = {}
for block in section.split("\n    - ")[1:]:
    name = block.split()[0]
    if "USE POWER" in block or "USE GROUND" in block:
        continue
    place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
    if not place:
        print(f"FAIL pin_order_1.4: {name} has no placement")
        sys.exit(1)
    x, y = int(place.group(1)), int(place.group(2))
    if x <= 200:
        edge = "west"
    elif x >= width - 200:
        edge = "east"
    elif y >= height - 200:
        edge = "north"
    elif y <= 200:
        edge = "south"
    else:
        print(f"FAIL pin_order_1.4: {name} is on no edge")
        sys.exit(1)
    new.setdefault(edge, []).append((y if edge in ("west", "east") else x, name))

faults = []
for edge in ("west", "east", "north", "south"):
    old_order = [name for _, name in sorted(old.get(edge, []))]
    new_order = [name for _, name in sorted(new.get(edge, []))]
    if old_order != new_order:
        first = next((i for i, (a, b) in enumerate(zip(old_order, new_order)) if a != b), min(len(old_order), len(new_order)))
        faults.append(f"{edge} edge differs from position {first} ({len(new_order)} pins, {len(old_order)} in release 1.4)")
    else:
        print(f"pin_order_1.4: {edge} edge, {len(new_order)} pins in release 1.4's order")

if faults:
    print("FAIL pin_order_1.4: " + "; ".join(faults))
    sys.exit(1)
print(f"PASS pin_order_1.4: {sum(len(v) for v in new.values())} pins, every edge in release 1.4's edge and order")
