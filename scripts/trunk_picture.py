"""Draws the routed wires of the clock trunk nets by layer as a PNG, over the macros' outlines.

usage: trunk_picture.py DATABASE PICTURE [WIDTH]
"""

import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# trunk layers in colour, anything lower in black so that it stands out
LAYERS = [
    ("macro", 0xc8c8c8),
    ("M6", 0x1f77b4),
    ("M7", 0xd62728),
    ("below M6", 0x000000),
]

DUMP = """
source {root}/flow/common.tcl
read_db {odb}
set block [ord::get_db_block]
set out [open {out} w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {{
  if {{[[$inst getMaster] isBlock]}} {{
    set box [$inst getBBox]
    puts $out "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }}
}}

# clock nets from the ports through buffers and gates; a net that drives only register and
# register-file clock pins is a leaf, every other one a trunk net
set queue {{}}
foreach name {{clk pclk}} {{
  lappend queue [[$block findBTerm $name] getNet]
}}
while {{[llength $queue] > 0}} {{
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {{[info exists seen([$net getName])]}} {{
    continue
  }}
  set seen([$net getName]) 1
  set leaf [expr {{[llength [$net getBTerms]] == 0}}]
  foreach iterm [$net getITerms] {{
    if {{[$iterm isOutputSignal]}} {{
      continue
    }}
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {{[[$inst getMaster] isBlock] || [string match *DFF* $master] || [string match SDF* $master]}} {{
      continue
    }}
    set leaf 0
    foreach output {{Y GCLK}} {{
      set next [$inst findITerm $output]
      if {{$next ne "NULL" && [$next getNet] ne "NULL"}} {{
        lappend queue [$next getNet]
      }}
    }}
  }}
  if {{$leaf || [$net getWire] eq "NULL"}} {{
    continue
  }}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $iterator begin [$net getWire]
  while {{[$iterator getNextPath $path]}} {{
    while {{[$iterator getNextShape $shape]}} {{
      set box [$shape cget -shape]
      if {{[$box isVia]}} {{
        continue
      }}
      puts $out "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }}
  }}
}}
close $out
"""


def dump(odb, folder):
    script = os.path.join(folder, "dump.tcl")
    out = os.path.join(folder, "shapes.txt")
    with open(script, "w") as handle:
        handle.write(DUMP.format(root=ROOT, odb=odb, out=out))
    subprocess.run(["openroad", "-exit", "-no_init", script], check=True, stdout=subprocess.DEVNULL)
    with open(out) as handle:
        return [line.split() for line in handle]


def main():
    odb, png = os.path.abspath(sys.argv[1]), sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
    with tempfile.TemporaryDirectory() as folder:
        records = dump(odb, folder)
    if not any(kind in ("M6", "M7") for kind, *_ in records):
        sys.exit(f"trunk_picture: no trunk wire on M6 or M7 in {odb}")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("icb")
    layers = {name: layout.layer(index + 1, 0, name) for index, (name, _) in enumerate(LAYERS)}
    outline = layout.layer(100, 0, "outline")
    for kind, *coords in records:
        box = db.Box(*map(int, coords))
        if kind == "die":
            for edge in (db.Box(box.left, box.bottom, box.right, box.bottom + 100),
                         db.Box(box.left, box.top - 100, box.right, box.top),
                         db.Box(box.left, box.bottom, box.left + 100, box.top),
                         db.Box(box.right - 100, box.bottom, box.right, box.top)):
                top.shapes(outline).insert(edge)
            continue
        name = kind if kind in layers else "below M6"
        # wires are drawn wider to stay visible at this scale
        if name != "macro":
            box = box.enlarged(150, 150)
        top.shapes(layers[name]).insert(box)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    for index, (name, colour) in enumerate(LAYERS + [("outline", 0x000000)]):
        node = lay.LayerPropertiesNode()
        node.source = f"{100 if name == 'outline' else index + 1}/0@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    view.save_image(png, width, int(width * box.height() / box.width()))
    print(f"picture: {png}")


if __name__ == "__main__":
    main()
