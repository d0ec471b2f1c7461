import re
import sys

import pya

# gds, cell, lef and empty (a pattern of cells allowed without layout) come from KLayout's -rd options.
outline = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", open(lef).read(), re.M)
if not outline:
    print(f"views: {lef} gives no SIZE")
    sys.exit(1)
width, height = float(outline.group(1)), float(outline.group(2))

layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    print(f"views: KLayout cannot read {gds}: {error}")
    sys.exit(1)

# OUTLINE
tops = [top.name for top in layout.top_cells()]
if tops != [cell]:
    print(f"views: {gds} has the top cells {tops}, not {cell} alone")
    sys.exit(1)
box = layout.top_cell().dbbox()
# Supply straps may stand a few nm past the die edge, never more than this.
slack = 0.1
inside = box.left <= 0 and box.bottom <= 0 and box.right >= width and box.top >= height
close = box.left >= -slack and box.bottom >= -slack and box.right <= width + slack and box.top <= height + slack
if not (inside and close):
    print(f"views: {cell} spans ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}), "
          f"not the outline of {width} x {height} um")
    sys.exit(1)

# CELLS WITHOUT LAYOUT
# Only the kit's memories, which ship no layout, may be empty.
empty_cells = sorted(one.name for one in layout.each_cell() if one.is_empty())
unexpected = [name for name in empty_cells if not re.fullmatch(empty, name)]
if unexpected:
    print(f"views: {gds} has cells without layout: {unexpected}")
    sys.exit(1)

print(f"views: {gds}, top cell {cell} from ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, "
      f"{layout.cells()} cells, empty only {', '.join(empty_cells) or 'none'}")
print("VIEWS READ PASS")
