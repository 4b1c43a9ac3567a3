"""The kit's DRC deck on windows along the notch's two inner edges of the top, against windows on straight edges.

usage: notch_drc.py TOP.gds TOP.def DECK OUT_DIR [--inject]
"""

import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

MARGIN_UM = 2.0
INSIDE_UM = 4.0
OUTSIDE_UM = 1.0
PIECE_UM = 20.0


def fail(text):
    print(f"notch drc: FAIL ({text})")
    sys.exit(1)


def outline(def_path):
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu_per_um = int(line.split()[3])
            if line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                return [(x / dbu_per_um, y / dbu_per_um) for x, y in points]
    fail(f"no DIEAREA in {def_path}")


def notch_edges(points):
    """The two edges that meet at the outline's one concave corner."""
    count = len(points)
    area2 = sum(points[i][0] * points[(i + 1) % count][1] - points[(i + 1) % count][0] * points[i][1] for i in range(count))
    concave = []
    for i in range(count):
        a, b, c = points[i - 1], points[i], points[(i + 1) % count]
        cross = (b[0] - a[0]) * (c[1] - b[1]) - (b[1] - a[1]) * (c[0] - b[0])
        if cross * area2 < 0:
            concave.append(i)
    if len(concave) != 1:
        fail(f"the outline has {len(concave)} concave corners, where an L has one")
    i = concave[0]
    return points[i], [(points[i - 1], points[i]), (points[i], points[(i + 1) % count])]


def windows(corner, edges):
    """(name, box) pieces of each edge, at most PIECE_UM long because the deck slows sharply on a long clip."""
    found = []
    for start, end in edges:
        horizontal = start[1] == end[1]
        low, high = sorted((start[0], end[0]) if horizontal else (start[1], end[1]))
        low -= INSIDE_UM
        pieces = max(1, int((high - low) / PIECE_UM + 0.999))
        step = (high - low) / pieces
        for piece in range(pieces):
            a, b = low + piece * step, low + (piece + 1) * step
            if horizontal:
                y = start[1]
                found.append(("horizontal inner edge", db.DBox(a, y - INSIDE_UM, b, y + OUTSIDE_UM)))
            else:
                x = start[0]
                found.append(("vertical inner edge", db.DBox(x - INSIDE_UM, a, x + OUTSIDE_UM, b)))
    return found


def on_layer(rule, metal):
    """True of a rule of the metal or of the vias that land on it, such as M4.S.3, V3.S.1 or V4.M5.AUX.2."""
    level = int(metal[1:])
    return bool(re.match(rf"(M{level}|V{level - 1}|V{level})\.", rule))


def markers(report_path):
    try:
        root = ElementTree.parse(report_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"unread report {report_path}: {error}")
    found = []
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        for value in item.iter("value"):
            numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", value.text or "")]
            if len(numbers) >= 4:
                xs, ys = numbers[0::2], numbers[1::2]
                found.append((category, db.DBox(min(xs), min(ys), max(xs), max(ys))))
    return found


def main(gds_path, def_path, deck, out_dir, inject=False):
    out_dir = os.path.abspath(out_dir)
    corner, edges = notch_edges(outline(def_path))
    print(f"notch drc: concave corner at ({corner[0]:.3f}, {corner[1]:.3f}) um")
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    failed = False
    # pieces of the straight west (M4 pins) and north (M5 pins) edges, for comparison
    points = outline(def_path)
    west, north = min(x for x, y in points), max(y for x, y in points)
    middle = (min(y for x, y in points) + north) / 2
    controls = [("west edge, for comparison", db.DBox(west - OUTSIDE_UM, middle - PIECE_UM / 2, west + INSIDE_UM, middle + PIECE_UM / 2)),
                ("north edge, for comparison", db.DBox(100.0, north - INSIDE_UM, 100.0 + PIECE_UM, north + OUTSIDE_UM))]
    notch_rules, control_rules = set(), set()
    # a 10 x 10 nm square 20 nm from a notch pin, which the self-test requires to fail
    if inject:
        line = db.DBox(corner[0], corner[1] - 0.005, corner[0] + PIECE_UM, corner[1])
        metal = layout.layer(50, 0)
        found = [polygon.bbox().to_dtype(layout.dbu) for polygon in db.Region(top.begin_shapes_rec_touching(metal, line.to_itype(layout.dbu))).each()]
        if not found:
            fail("no M5 pin to inject beside")
        pin = min(found, key=lambda box: box.left)
        x, y = pin.left - 0.03, pin.top - 0.1
        top.shapes(metal).insert(db.DBox(x, y, x + 0.01, y + 0.01))
        print(f"notch drc: injected a 10 x 10 nm M5 square at ({x:.3f}, {y:.3f}) um, 20 nm from a pin")
    for index, (name, window) in enumerate(windows(corner, edges) + controls):
        clip_box = window.enlarged(MARGIN_UM, MARGIN_UM)
        clip = layout.cell(layout.clip(top.cell_index(), clip_box))
        clip.name = f"notch_window{index}"
        clip_path = f"{out_dir}/notch_window{index}.gds"
        options = db.SaveLayoutOptions()
        options.add_cell(clip.cell_index())
        layout.write(clip_path, options)
        report_path = f"{out_dir}/notch_window{index}.lyrdb"
        run = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={clip_path}", "-rd", f"report_file={report_path}"],
                             capture_output=True, text=True)
        with open(f"{out_dir}/notch_window{index}.log", "w") as stream:
            stream.write(run.stdout + run.stderr)
        if run.returncode != 0:
            fail(f"the deck stopped on window {index}, see {out_dir}/notch_window{index}.log")
        if name.startswith("west"):
            edge_line = db.DBox(west, window.bottom, west + 0.01, window.top)
        elif name.startswith("north"):
            edge_line = db.DBox(window.left, north - 0.01, window.right, north)
        elif name.startswith("horizontal"):
            edge_line = db.DBox(max(window.left, corner[0]), corner[1] - 0.01, window.right, corner[1])
        else:
            edge_line = db.DBox(corner[0] - 0.01, max(window.bottom, corner[1]), corner[0], window.top)
        pins = []
        for layer_index in layout.layer_indexes():
            info = layout.get_info(layer_index)
            if (info.layer, info.datatype) in ((40, 0), (50, 0)):
                shapes = db.Region(top.begin_shapes_rec_touching(layer_index, edge_line.to_itype(layout.dbu)))
                pins.extend((f"M{info.layer // 10}", polygon.bbox().to_dtype(layout.dbu)) for polygon in shapes.each())
        pins = [(metal, box) for metal, box in pins if box.touches(edge_line)]
        inside = [(category, box) for category, box in markers(report_path) if box.overlaps(window) or window.contains(box.center())]
        at_pins = [(category, box) for category, box in inside
                   if any(on_layer(category, metal) and box.enlarged(0.05, 0.05).touches(pin) for metal, pin in pins)]
        def listing(found):
            by_rule = {}
            for category, box in found:
                by_rule[category] = by_rule.get(category, 0) + 1
            return ", ".join(f"{rule} {count}" for rule, count in sorted(by_rule.items())) or "none"
        print(f"notch drc: window {index}, {name}, {window.width():.1f} x {window.height():.1f} um at "
              f"({window.left:.3f}, {window.bottom:.3f}), {len(pins)} M4 and M5 shapes on the edge")
        print(f"notch drc:   markers at those shapes: {len(at_pins)} ({listing(at_pins)})")
        print(f"notch drc:   markers elsewhere in the window: {len(inside) - len(at_pins)} ({listing([m for m in inside if m not in at_pins])})")
        if not pins:
            fail(f"no M4 or M5 shape on the {name}")
        if "comparison" in name:
            control_rules |= {category for category, box in inside}
        else:
            notch_rules |= {category for category, box in at_pins}
    beyond = sorted(notch_rules - control_rules)
    print(f"notch drc: rules with markers at the notch's pins: {', '.join(sorted(notch_rules)) or 'none'}")
    print(f"notch drc: of them, rules without a marker in the straight edges' windows: {', '.join(beyond) or 'none'}")
    print("notch drc: " + ("FAIL" if beyond else "PASS"))
    sys.exit(1 if beyond else 0)


if __name__ == "__main__":
    arguments = [word for word in sys.argv[1:] if word != "--inject"]
    if len(arguments) != 4:
        sys.exit(__doc__)
    main(*arguments, inject="--inject" in sys.argv[1:])
