# ==========================================================================
# gds_layers.py: layers that differ between two GDS files
# ==========================================================================

import os
import re
import sys

import klayout.db as db

KIT_LAYERS = sys.argv[3] if len(sys.argv) > 3 else os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")

# Layers whose difference a metal-only change allows
METAL_ONLY = {"Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"}


def layer_names(path):
    names = {}
    text = open(path).read()
    for entry in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>([^<]*)</name>", entry)
        source = re.search(r"<source>\s*(\d+)/(\d+)", entry)
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
    return names


def main():
    before_path, after_path = sys.argv[1], sys.argv[2]
    names = layer_names(KIT_LAYERS)
    before = db.Layout()
    before.read(before_path)
    after = db.Layout()
    after.read(after_path)

    keys = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    store = db.DeepShapeStore()
    changed = []
    print(f"{'layer':<22} {'gds':>7} {'xor shapes':>10} {'xor area um2':>13}  result")
    for key in sorted(keys):
        regions = []
        for layout in (before, after):
            index = layout.find_layer(key[0], key[1])
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        count = difference.count()
        area = difference.area() * before.dbu * before.dbu
        name = names.get(key, "?")
        base = name.split(".")[0]
        if count == 0:
            result = "same"
        elif base in METAL_ONLY:
            result = "changed"
        else:
            result = "CHANGED OUTSIDE METAL1 TO METAL5"
        if count:
            changed.append((name, result))
        print(f"{name:<22} {key[0]:>3}/{key[1]:<3} {count:>10} {area:>13.3f}  {result}")

    outside = [name for name, result in changed if result != "changed"]
    print(f"GDS: {len(changed)} layers differ: {', '.join(name for name, _ in changed) or 'none'}")
    if outside:
        print(f"GDS: layers outside Metal1 to Metal5 and Via1 to Via4 differ: {', '.join(outside)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
