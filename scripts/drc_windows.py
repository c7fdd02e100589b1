import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

import klayout.db as db

# The die is split into the same 13 x 19 grid of cells as sign-off's DRC windows (247 of about 10 um).
# Each cell is clipped with a margin, so that wires cut at the clip edge give their markers outside
# the judged box. A cell with a marker to judge is run again with the reach of the deck's longest
# rule (ACTIVE.LUP.1, 30 um), since a small clip loses the taps that such a rule looks for.
COLUMNS = 13
ROWS = 19
MARGIN = 1.0
RECHECK_MARGIN = 30.0

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--deck", required=True)
parser.add_argument("--stock", nargs="+", required=True, help="sign-off's violations.txt of runs on this layout")
parser.add_argument("--cells", required=True, help="file of grid cells 'column row', one a line")
parser.add_argument("--work", required=True)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--plant", action="store_true", help="add a 10 nm M5 square at each cell's centre")
args = parser.parse_args()


def fail(text):
    print(f"drc_windows: FAIL {text}")
    sys.exit(1)


for path in [args.gds, args.deck, args.cells] + args.stock:
    if not os.path.isfile(path):
        fail(f"no file {path}")

# rules that sign-off counted as stock on this layout
stock = set()
for path in args.stock:
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5:
                fail(f"{path}:{number}: unread line '{line.strip()}'")
            stock.add(fields[0])
if not stock:
    fail("no stock rule in the sign-off reports")

cells = []
with open(args.cells) as handle:
    for number, line in enumerate(handle, 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 2 or not all(f.isdigit() for f in fields):
            fail(f"{args.cells}:{number}: unread line '{line.strip()}'")
        column, row = int(fields[0]), int(fields[1])
        if column >= COLUMNS or row >= ROWS:
            fail(f"{args.cells}:{number}: cell {column} {row} is off the grid")
        cells.append((column, row))
if not cells:
    fail(f"no grid cell in {args.cells}")

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
die = top.dbbox()
width = die.width() / COLUMNS
height = die.height() / ROWS
args.work = os.path.abspath(args.work)
os.makedirs(args.work, exist_ok=True)


def judged_box(column, row):
    return db.DBox(die.left + column * width, die.bottom + row * height,
                   die.left + (column + 1) * width, die.bottom + (row + 1) * height)


# the clip is flattened, so that every marker comes in the die's coordinates
def clip(column, row, margin, tag):
    box = judged_box(column, row).enlarged(margin, margin)
    index = layout.clip(top.cell_index(), box.to_itype(layout.dbu))
    clipped = layout.cell(index)
    clipped.flatten(True)
    if args.plant:
        centre = judged_box(column, row).center()
        m5 = layout.layer(50, 0)
        clipped.shapes(m5).insert(db.DBox(centre.x, centre.y, centre.x + 0.010, centre.y + 0.010))
    name = f"cell_{column}_{row}{tag}"
    path = os.path.join(args.work, name + ".gds")
    options = db.SaveLayoutOptions()
    options.add_cell(index)
    options.select_all_layers()
    clipped.name = top.name + "_" + name
    layout.write(path, options)
    return name, path


def run(name, path):
    report = os.path.join(args.work, name + ".lyrdb")
    log = os.path.join(args.work, name + ".log")
    with open(log, "w") as handle:
        result = subprocess.run(["klayout", "-b", "-r", args.deck, "-rd", f"in_gds={path}", "-rd",
                                 f"report_file={report}"], stdout=handle, stderr=subprocess.STDOUT,
                                timeout=3600)
    return result.returncode, report


numbers = re.compile(r"(-?\d+(?:\.\d+)?),(-?\d+(?:\.\d+)?)")
category = re.compile(r"<category>\s*<name>([^<]*)</name>\s*(?:<description>([^<]*)</description>)?", re.S)


# the deck names one rule "  " and another with its name twice and its description run on
def rule_name(label, description):
    text = label.strip() or (description or "").strip()
    name = text.split()[0] if text else ""
    half = len(name) // 2
    if half and name[:half] == name[half:]:
        name = name[:half]
    return name
item = re.compile(r"<item>.*?<category>([^<]*)</category>\s*<cell>([^<]*)</cell>.*?<values>(.*?)</values>", re.S)


# one deck run on each cell; returns the markers inside each judged box, with their count outside
def check(batch, margin, tag):
    jobs = [clip(column, row, margin, tag) for column, row in batch]
    outcome = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run, name, path): name for name, path in jobs}
        for future in concurrent.futures.as_completed(futures):
            outcome[futures[future]] = future.result()
    found = {}
    outside = 0
    for (column, row), (name, _) in zip(batch, jobs):
        code, report = outcome[name]
        if code != 0 or not os.path.isfile(report):
            fail(f"{name}: the deck ended with status {code} and no report (see {args.work}/{name}.log)")
        with open(report) as handle:
            text = handle.read()
        if "<categories>" not in text:
            fail(f"{name}: unread report {report}")

        names = {}
        for label, description in category.findall(text):
            names[label] = rule_name(label, description)
            if not names[label]:
                fail(f"{name}: a rule without a name in {report}")
        box = judged_box(column, row)
        markers = []
        for label, cell, values in item.findall(text):
            label = label.strip("'")
            if label not in names:
                fail(f"{name}: marker of an unlisted rule '{label}' in {report}")
            if cell != top.name + "_" + name:
                fail(f"{name}: marker of {names[label]} in cell {cell}, not in the flattened clip")
            points = [(float(x), float(y)) for x, y in numbers.findall(values)]
            if not points:
                fail(f"{name}: unread marker of {names[label]} in {report}")
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            if max(xs) < box.left or min(xs) > box.right or max(ys) < box.bottom or min(ys) > box.top:
                outside += 1
            else:
                markers.append((names[label], min(xs), min(ys)))
        found[(column, row)] = markers
    return found, outside


found, outside = check(cells, MARGIN, "")
stock_count = sum(1 for markers in found.values() for rule, _, _ in markers if rule in stock)
suspect = [cell for cell, markers in found.items() if any(rule not in stock for rule, _, _ in markers)]
others = []
if suspect:
    again, _ = check(suspect, RECHECK_MARGIN, "_wide")
    for (column, row), markers in again.items():
        for rule, x, y in markers:
            if rule not in stock:
                others.append(f"{rule} at ({x:.3f}, {y:.3f}) in cell {column} {row}")

print(f"drc_windows: {len(cells)} grid cells of {width:.3f} x {height:.3f} um, clipped with {MARGIN} um, deck {args.deck}")
print(f"drc_windows: {stock_count} markers in {len(stock)} rules that sign-off counts as stock on this layout, "
      f"{outside} outside the judged cells")
print(f"drc_windows: {len(suspect)} cells with other markers run again with {RECHECK_MARGIN} um: "
      + (" ".join(f"{column},{row}" for column, row in suspect) or "none"))
for line in others[:20]:
    print(f"drc_windows: marker {line}")
if others:
    fail(f"{len(others)} markers in rules that sign-off does not count as stock")
print("drc_windows: PASS")
