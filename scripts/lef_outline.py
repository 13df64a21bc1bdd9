# ==========================================================================
# lef_outline.py: L-shaped OVERLAP outline for the abstract LEF
# ==========================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Macro size and the notch, a quarter of the width by a third of the height
# at the northeast corner, on the manufacturing grid
size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text)
if not size:
    sys.exit("lef_outline: no SIZE statement in " + source)
width, height = float(size.group(1)), float(size.group(2))
notch_x, notch_y = (float(value) for value in open(sys.argv[3]).read().split())
if not (0 < notch_x < width and 0 < notch_y < height):
    sys.exit("lef_outline: notch corner outside the macro")

overlap = (
    "  OBS\n"
    "    LAYER OVERLAP ;\n"
    f"      RECT 0.000 0.000 {width:.3f} {notch_y:.3f} ;\n"
    f"      RECT 0.000 {notch_y:.3f} {notch_x:.3f} {height:.3f} ;\n"
)

# Obstructions that cover the whole bounding box leave the notch free
full = re.compile(r"^(\s*)RECT\s+0(?:\.0+)?\s+0(?:\.0+)?\s+" + re.escape(size.group(1)) + r"\s+"
                  + re.escape(size.group(2)) + r"\s*;\s*$", re.MULTILINE)
text = full.sub(
    lambda match: f"{match.group(1)}RECT 0.000 0.000 {width:.3f} {notch_y:.3f} ;\n"
                  f"{match.group(1)}RECT 0.000 {notch_y:.3f} {notch_x:.3f} {height:.3f} ;",
    text,
)

# The OVERLAP rectangles join the obstructions of the abstract
if "  OBS\n" in text:
    text = text.replace("  OBS\n", overlap, 1)
else:
    text = re.sub(r"(\nEND rxbf_slice\b)", "\n" + overlap + "  END\\1", text, count=1)
open(target, "w").write(text)
