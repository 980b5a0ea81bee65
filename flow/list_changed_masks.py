# Metal and via masks changed by an ECO
#
# Run as: klayout -zz -r flow/list_changed_masks.py -rd before=GDS -rd after=GDS
#   -rd top=CELL -rd tech=LYT -rd output=FILE
# Base layers are left to sign-off's frozen check; this compares the metal
# and via masks only and writes one line per mask.

import re
import sys

import pya

# Read the kit's layer map
# The technology file maps names to GDS layers; a mask is a metal (Mn) or
# via (Vn) name, and its pin purpose counts with it.
with open(tech) as handle:
    maps = re.findall(r"layer_map\(([^)]*)\)", handle.read())
masks = {}
for entry in ";".join(maps).split(";"):
    match = re.match(r"\s*'([A-Za-z0-9]+)(?:\.(\w+))?\s*:\s*(\d+)/(\d+)'\s*$", entry)
    if not match:
        continue
    name, purpose, layer, datatype = match.groups()
    if purpose == "LABEL" or not re.fullmatch(r"[MV]\d", name):
        continue
    masks.setdefault(name, []).append((int(layer), int(datatype)))
if not masks:
    print(f"list_changed_masks: no metal or via layer in {tech}")
    sys.exit(1)


# Read one GDS and give the block's cell
# The merged kit libraries leave their unused cells as further top cells.
def read(path):
    layout = pya.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        print(f"list_changed_masks: {path} has no cell {top}")
        sys.exit(1)
    return layout, cell


before_layout, before_top = read(before)
after_layout, after_top = read(after)


# Gather a mask's shapes in one hierarchical region
# Deep regions keep the cell hierarchy, so the cells that both files share
# cancel without being flattened.
def mask_region(layout, top, store, layers):
    region = pya.Region()
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region += pya.Region(top.begin_shapes_rec(index), store)
    return region


# Compare each mask
store = pya.DeepShapeStore()
dbu = before_layout.dbu
lines = []
changed = []
order = sorted(masks, key=lambda name: (name[0] == "V", int(name[1:])))
for name in order:
    layers = masks[name]
    before_region = mask_region(before_layout, before_top, store, layers)
    after_region = mask_region(after_layout, after_top, store, layers)
    difference = before_region ^ after_region
    area = difference.area() * dbu * dbu
    count = difference.count()
    state = "changed" if count else "same"
    if count:
        changed.append(name)
    layer_text = " ".join(f"{layer}/{datatype}" for layer, datatype in layers)
    lines.append(f"{name:4s} {state:8s} {count:6d} {area:12.4f}  {layer_text}")
    print(f"list_changed_masks: {name} {state}, {count} differing polygons, {area:.4f} um2")

# Write the list
with open(output, "w") as handle:
    handle.write(f"# Metal and via masks of {after} against {before}\n")
    handle.write("# Written by flow/list_changed_masks.py; base layers are judged by sign-off's frozen check.\n")
    handle.write("# mask state polygons area_um2 gds_layers\n")
    handle.write("\n".join(lines) + "\n")
    handle.write(f"# changed: {' '.join(changed) if changed else 'none'}\n")
print(f"list_changed_masks: {len(changed)} of {len(order)} masks changed: {' '.join(changed)}")
