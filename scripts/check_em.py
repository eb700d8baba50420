#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

TILE = 20.0  # um, for the shape index
CLUSTER_GAP = 0.9  # um between cut centres of one via group
# The solver puts the nodes of a wide shape (an SRAM's supply column) on a
# coarse grid, up to about 2 um from the cuts that they stand for.
NEAR_GROUP = 2.5  # um from a via row's node to its group


class CannotRun(Exception):
    pass


def report(ok, message):
    print(("pass  " if ok else "FAIL  ") + message)
    return 0 if ok else 1


# TECHNOLOGY LEF
def read_lef(path):
    """Routing and cut layers in order with their DCCURRENTDENSITY, and the cut count of each via."""
    layers, order, vias = {}, [], {}
    block = None  # (kind, name) of the statement being read
    via_layer = None
    with open(path) as stream:
        for line in stream:
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            key = words[0].upper()
            if block is None:
                name = words[1] if len(words) > 1 else ""
                if key == "LAYER":
                    block = ("LAYER", name)
                    layers[name] = {"type": None, "limit": None}
                    order.append(name)
                elif key == "VIA":
                    block = ("VIA", name)
                    vias[name] = defaultdict(int)
                elif key in ("VIARULE", "NONDEFAULTRULE", "SITE", "MACRO"):
                    block = (key, name)
                elif key in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "NOISETABLE", "CORRECTIONTABLE", "ARRAY"):
                    block = (key, key)
                continue
            kind, name = block
            if key == "END" and (words[1:2] == [name] or (name == kind and words[1:2] == [kind])):
                block = None
            elif kind == "LAYER" and key == "TYPE":
                layers[name]["type"] = words[1].upper()
            elif kind == "LAYER" and key == "DCCURRENTDENSITY":
                if len(words) < 3 or words[1].upper() != "AVERAGE":
                    raise CannotRun(f"{path}: {name} DCCURRENTDENSITY is not an average")
                try:
                    layers[name]["limit"] = float(words[2])
                except ValueError:
                    raise CannotRun(f"{path}: {name} DCCURRENTDENSITY is a table, which is not read here")
            elif kind == "VIA" and key == "LAYER":
                via_layer = words[1]
            elif kind == "VIA" and key == "RECT":
                vias[name][via_layer] += 1
    if block is not None:
        raise CannotRun(f"{path}: {block[0]} {block[1]} has no END")
    return layers, order, vias


# DEF SUPPLY WIRES
def read_def(path, nets):
    """Rectangles of each net's special wires in um, by layer, and the via cuts by cut layer."""
    with open(path) as stream:
        text = stream.read()
    found = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not found:
        raise CannotRun(f"{path}: no UNITS line")
    units = float(found.group(1))
    generated = {}
    block = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if block:
        for entry in block.group(1).split(";"):
            name = re.match(r"\s*-\s+(\S+)", entry)
            if not name:
                continue
            rects = defaultdict(int)
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", entry)
            layers = re.search(r"\+ LAYERS \S+ (\S+) \S+", entry)
            if rowcol and layers:
                rects[layers.group(1)] = int(rowcol.group(1)) * int(rowcol.group(2))
            for layer in re.findall(r"\+ RECT (\S+)", entry):
                rects[layer] += 1
            generated[name.group(1)] = rects
    block = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not block:
        raise CannotRun(f"{path}: no SPECIALNETS section")
    shapes = {net: defaultdict(list) for net in nets}
    cuts = {net: [] for net in nets}
    for statement in block.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head or head.group(1) not in nets:
            continue
        net = head.group(1)
        for piece in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", statement)[1:]:
            add_wire(piece, units, shapes[net], cuts[net])
    return shapes, cuts, generated


def add_wire(piece, units, shapes, cuts):
    if re.search(r"\b(RECT|POLYGON|VIRTUAL)\b", piece):
        raise CannotRun(f"special wire form not read: {' '.join(piece.split()[:8])}")
    words = piece.split()
    if len(words) < 2:
        return
    layer, width = words[0], float(words[1]) / units if re.match(r"^\d+$", words[1]) else 0.0
    points = []
    tail = piece
    for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece):
        x = points[-1][0] if match.group(1) == "*" else float(match.group(1)) / units
        y = points[-1][1] if match.group(2) == "*" else float(match.group(2)) / units
        points.append((x, y))
        tail = piece[match.end():]
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        half = width / 2
        if y1 == y2:
            shapes[layer].append((min(x1, x2), y1 - half, max(x1, x2), y1 + half))
        elif x1 == x2:
            shapes[layer].append((x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
    via = re.match(r"\s*(\S+)(?:\s+DO (\d+) BY (\d+) STEP (\S+) (\S+))?", tail)
    if points and via and via.group(1) not in ("+", ""):
        name = via.group(1)
        columns, rows = (int(via.group(2)), int(via.group(3))) if via.group(2) else (1, 1)
        step_x, step_y = (float(via.group(4)) / units, float(via.group(5)) / units) if via.group(2) else (0.0, 0.0)
        x0, y0 = points[-1]
        for column in range(columns):
            for row in range(rows):
                cuts.append((name, x0 + column * step_x, y0 + row * step_y))


class ShapeIndex:
    def __init__(self, shapes):
        self.tiles = defaultdict(list)
        for rect in shapes:
            for i in range(int(rect[0] // TILE), int(rect[2] // TILE) + 1):
                for j in range(int(rect[1] // TILE), int(rect[3] // TILE) + 1):
                    self.tiles[i, j].append(rect)

    def holding(self, *points):
        x, y = points[0]
        return [rect for rect in self.tiles.get((int(x // TILE), int(y // TILE)), [])
                if all(rect[0] - 1e-4 <= px <= rect[2] + 1e-4 and rect[1] - 1e-4 <= py <= rect[3] + 1e-4
                       for px, py in points)]


# CURRENT FILES
COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def read_currents(path):
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [field.strip() for field in next(reader, [])]
        if header != COLUMNS:
            raise CannotRun(f"{path}: columns {header}, expected {COLUMNS}")
        for number, row in enumerate(reader, 2):
            try:
                rows.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]),
                             abs(float(row[6]))))
            except (IndexError, ValueError):
                raise CannotRun(f"{path}, line {number}: cannot read {row}")
    if not rows:
        raise CannotRun(f"{path}: no rows")
    return rows


def via_groups(cuts, via_layers, pitch_gap):
    """Cuts of each cut layer, joined into groups of neighbours: (cut layer, centre, box, cut count)."""
    by_layer = defaultdict(list)
    for name, x, y in cuts:
        if name not in via_layers:
            raise CannotRun(f"via {name} is in neither the LEF nor the DEF's VIAS")
        layer, count = via_layers[name]
        by_layer[layer].append((x, y, count))
    groups = []
    for layer, points in by_layer.items():
        parent = list(range(len(points)))

        def root(index):
            while parent[index] != index:
                parent[index] = parent[parent[index]]
                index = parent[index]
            return index

        tiles = defaultdict(list)
        for index, (x, y, _) in enumerate(points):
            tiles[int(x // pitch_gap), int(y // pitch_gap)].append(index)
        for (i, j), members in tiles.items():
            for di in (-1, 0, 1):
                for dj in (-1, 0, 1):
                    for other in tiles.get((i + di, j + dj), []):
                        for index in members:
                            if other > index and math.dist(points[index][:2], points[other][:2]) <= pitch_gap:
                                parent[root(other)] = root(index)
        joined = defaultdict(list)
        for index in range(len(points)):
            joined[root(index)].append(points[index])
        for members in joined.values():
            xs = [x for x, _, _ in members]
            ys = [y for _, y, _ in members]
            groups.append({"layer": layer, "box": (min(xs), min(ys), max(xs), max(ys)),
                           "cuts": sum(count for _, _, count in members), "current": 0.0})
    return groups


def distance(box, x, y):
    return math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))


def check_net(net, rows, shapes, cuts, layers, order, via_layers):
    failures = 0
    routing = [name for name in order if layers[name]["type"] == "ROUTING"]
    between = {}
    for lower, upper in zip(routing, routing[1:]):
        cut = [name for name in order[order.index(lower) + 1:order.index(upper)] if layers[name]["type"] == "CUT"]
        if len(cut) == 1:
            between[lower, upper] = between[upper, lower] = cut[0]
    index = {layer: ShapeIndex(rects) for layer, rects in shapes.items()}

    # WIRES
    # A segment is judged on the narrowest supply shape that holds both of
    # its nodes, to stay on the safe side where shapes overlap. Segments with
    # a node outside every supply shape run in cell or macro pins.
    worst = {}
    in_pins = [0, 0.0]
    for layer0, x0, y0, layer1, x1, y1, current in rows:
        if layer0 != layer1:
            continue
        holders = index[layer0].holding((x0, y0), (x1, y1)) if layer0 in index else []
        if not holders:
            in_pins[0] += 1
            in_pins[1] = max(in_pins[1], current)
            continue
        across_x = abs(x1 - x0) >= abs(y1 - y0)
        width = min((rect[3] - rect[1]) if across_x else (rect[2] - rect[0]) for rect in holders)
        density = 1e3 * current / width
        if layer0 not in worst or density > worst[layer0][0]:
            worst[layer0] = (density, width, 1e3 * current, (x0, y0, x1, y1))

    # VIAS
    # The current of a via row is shared evenly by the cuts of the group
    # nearest to its nodes.
    groups = via_groups(cuts, via_layers, CLUSTER_GAP)
    used_cuts = {group["layer"] for group in groups}
    group_index = defaultdict(list)
    for group in groups:
        box = group["box"]
        for i in range(int((box[0] - NEAR_GROUP) // TILE), int((box[2] + NEAR_GROUP) // TILE) + 1):
            for j in range(int((box[1] - NEAR_GROUP) // TILE), int((box[3] + NEAR_GROUP) // TILE) + 1):
                group_index[group["layer"], i, j].append(group)
    unmatched = [0, 0.0]
    for layer0, x0, y0, layer1, x1, y1, current in rows:
        if layer0 == layer1:
            continue
        cut = between.get((layer0, layer1))
        if cut is None:
            raise CannotRun(f"{net}: a via row joins {layer0} and {layer1}, which are not neighbours")
        best = None
        for x, y in ((x0, y0), (x1, y1)):
            for group in group_index.get((cut, int(x // TILE), int(y // TILE)), []):
                gap = distance(group["box"], x, y)
                if gap <= NEAR_GROUP and (best is None or gap < best[0]):
                    best = (gap, group)
        if best is None:
            unmatched[0] += 1
            unmatched[1] = max(unmatched[1], current)
        else:
            best[1]["current"] += current
    for group in groups:
        if group["cuts"] and group["current"] > 0:
            density = 1e3 * group["current"] / group["cuts"]
            layer = group["layer"]
            if layer not in worst or density > worst[layer][0]:
                worst[layer] = (density, group["cuts"], 1e3 * group["current"], group["box"])

    print(f"info  {net}: {len(rows)} rows, {sum(len(v) for v in shapes.values())} supply shapes, "
          f"{len(cuts)} cuts in {len(groups)} via groups")
    print(f"info  {net}: {in_pins[0]} segments in cell and macro pins, largest current {1e3 * in_pins[1]:.4f} mA")
    failures += report(unmatched[0] == 0, f"{net}: every via row meets a group of cuts "
                       f"({unmatched[0]} do not, largest current {1e3 * unmatched[1]:.4f} mA)")
    for layer in order:
        limit = layers[layer]["limit"]
        if layer not in worst:
            if layers[layer]["type"] in ("ROUTING", "CUT") and (layer in shapes or layer in used_cuts):
                print(f"info  {net} {layer}: no segment of its own in the solver's network")
            continue
        density, size, current, where = worst[layer]
        place = "(" + " ".join(f"{value:.2f}" for value in where) + ")"
        if limit is None:
            failures += report(False, f"{net} {layer}: no DCCURRENTDENSITY in the LEF")
        elif layers[layer]["type"] == "CUT":
            failures += report(density <= limit, f"{net} {layer}: worst {density:.4f} mA per cut, "
                               f"{current:.4f} mA over {size} cuts at {place} (limit {limit:g})")
        else:
            failures += report(density <= limit, f"{net} {layer}: worst {density:.4f} mA/um, "
                               f"{current:.4f} mA in {size:.2f} um at {place} (limit {limit:g})")
    return failures


def main():
    parser = argparse.ArgumentParser(description="DC current density of the supply grid against the LEF's limits.")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the database that the currents are from")
    parser.add_argument("currents", nargs="+", help="NET.current.csv files of the ir check")
    args = parser.parse_args()

    failures = 0
    try:
        layers, order, vias = read_lef(args.lef)
        nets = {os.path.basename(path).split(".current.csv")[0]: path for path in args.currents}
        for net, path in nets.items():
            if not path.endswith(".current.csv") or not os.path.isfile(path):
                raise CannotRun(f"current file {path}")
        shapes, cuts, generated = read_def(args.def_file, set(nets))
        via_layers = {}
        for name, rects in {**vias, **generated}.items():
            cut = [layer for layer in rects if layers.get(layer, {}).get("type") == "CUT"]
            if len(cut) == 1:
                via_layers[name] = (cut[0], rects[cut[0]])
        for net, path in nets.items():
            if not shapes[net]:
                raise CannotRun(f"{args.def_file}: no special wires on {net}")
            failures += check_net(net, read_currents(path), shapes[net], cuts[net], layers, order, via_layers)
    except (CannotRun, OSError, StopIteration) as error:
        failures += report(False, f"cannot run: {error}")
    if failures:
        print(f"CHECK FAIL: {failures}")
        return 1
    print("CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
