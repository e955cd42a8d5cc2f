import bisect
import csv
import os
from pathlib import Path

from check_common import Check, def_sections, lef_layers, lef_lines, lef_macros, place_rect, special_wiring

BUCKET_UM = 20.0
TOLERANCE_UM = 0.01
REPORTED_RATIO = 0.5
KINDS = {"special wire": "of special wire", "macro pin": "of a macro pin", "cell pin": "of a cell pin",
         "two shapes": "where two shapes meet", "via": ""}

check = Check("check_grid_em")
layout = check.input_file("CHECK_DEF", "layout")
limits_lef = check.input_file("CHECK_TECH_LEF", "technology LEF")
lef_dir = Path(os.environ.get("CHECK_LEF_DIR", ""))
if not (lef_dir / "sg13g2_tech.lef").is_file():
    check.give_up(f"no layout LEF folder: CHECK_LEF_DIR is {lef_dir}")
if not (lef_dir / "sg13g2_stdcell.lef").is_file():
    check.give_up(f"no cell LEF: {lef_dir / 'sg13g2_stdcell.lef'} does not exist")
out_dir = check.output_dir()

currents = {}
for item in os.environ.get("CHECK_CURRENTS", "").split():
    net, _, path = item.partition("=")
    currents[net] = Path(path)
if not currents:
    check.give_up("no current files: CHECK_CURRENTS is empty")
for net, path in currents.items():
    if not path.is_file():
        check.give_up(f"no currents of {net}: {path} does not exist (sign-off writes ir/{net}.current.csv)")

# limits in mA per um of width, or per cut
layers, _ = lef_layers(limits_lef)
_, lef_vias = lef_layers(lef_dir / "sg13g2_tech.lef")
for name, layer in layers.items():
    if layer["table"]:
        check.give_up(f"{name} has a DCCURRENTDENSITY table, which this check does not read")
metal_order = [name for name, layer in sorted(layers.items(), key=lambda item: item[1]["order"]) if layer["type"] in ("ROUTING", "CUT")]


def cut_between(lower, upper):
    first, second = sorted((metal_order.index(lower), metal_order.index(upper)))
    between = [name for name in metal_order[first + 1:second] if layers[name]["type"] == "CUT"]
    if second - first != 2 or len(between) != 1:
        return None
    return between[0]


def bounds(boxes):
    return {layer: (min(box[0] for box in found), min(box[1] for box in found),
                    max(box[2] for box in found), max(box[3] for box in found))
            for layer, found in boxes.items()}


# metal boxes of the LEF's fixed vias, in um about the via's origin
def lef_via_boxes(path):
    boxes = {}
    via = None
    layer = None
    for keyword, tokens in lef_lines(path):
        if via is None:
            if keyword == "VIA" and len(tokens) >= 2:
                via = tokens[1]
                boxes[via] = {}
            continue
        if keyword == "END" and len(tokens) >= 2 and tokens[1] == via:
            via = None
        elif keyword == "LAYER":
            layer = tokens[1]
        elif keyword == "RECT" and len(tokens) >= 5:
            boxes[via].setdefault(layer, []).append(tuple(float(value) for value in tokens[1:5]))
    return {name: bounds(found) for name, found in boxes.items()}


# vias of the layout: their layers, cuts and metal footprint on each layer
dbu = None
lef_boxes = lef_via_boxes(lef_dir / "sg13g2_tech.lef")
def_vias = {name: {"layers": via["layers"], "cuts": max((count for layer, count in via["cuts"].items()
                                                        if layers.get(layer, {}).get("type") == "CUT"), default=0),
                   "boxes": lef_boxes.get(name, {})}
            for name, via in lef_vias.items()}
components = {}
net_pins = {}
net_shapes = {}
for section, tokens in def_sections(layout, ("VIAS", "COMPONENTS", "SPECIALNETS")):
    if section == "UNITS":
        dbu = float(tokens[0])
    elif section == "VIAS":
        name = tokens[1]
        if "PATTERN" in tokens:
            check.give_up(f"via {name} of {layout.name} has a cut PATTERN, which this check does not read")
        if "LAYERS" in tokens:
            at = tokens.index("LAYERS")
            rule = {"ROWCOL": [1, 1], "CUTSIZE": [0, 0], "CUTSPACING": [0, 0], "ENCLOSURE": [0, 0, 0, 0],
                    "ORIGIN": [0, 0], "OFFSET": [0, 0, 0, 0]}
            for key, values in rule.items():
                if key in tokens:
                    start = tokens.index(key) + 1
                    rule[key] = [int(value) for value in tokens[start:start + len(values)]]
            rows, columns = rule["ROWCOL"]
            span_x = (columns * rule["CUTSIZE"][0] + (columns - 1) * rule["CUTSPACING"][0]) / 2.0
            span_y = (rows * rule["CUTSIZE"][1] + (rows - 1) * rule["CUTSPACING"][1]) / 2.0
            bottom, cut, top = tokens[at + 1:at + 4]
            boxes = {}
            for layer, enclosure, offset in ((bottom, rule["ENCLOSURE"][0:2], rule["OFFSET"][0:2]),
                                             (top, rule["ENCLOSURE"][2:4], rule["OFFSET"][2:4])):
                center_x = rule["ORIGIN"][0] + offset[0]
                center_y = rule["ORIGIN"][1] + offset[1]
                half_x = span_x + enclosure[0]
                half_y = span_y + enclosure[1]
                boxes[layer] = tuple(value / dbu for value in (center_x - half_x, center_y - half_y,
                                                              center_x + half_x, center_y + half_y))
            def_vias[name] = {"layers": [bottom, cut, top], "cuts": rows * columns, "boxes": boxes}
        else:
            found = {}
            for index, token in enumerate(tokens):
                if token == "RECT" and index + 9 < len(tokens):
                    values = [int(tokens[index + offset]) / dbu for offset in (3, 4, 7, 8)]
                    found.setdefault(tokens[index + 1], []).append(
                        (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3])))
            cuts = sum(len(boxes) for layer, boxes in found.items() if layers.get(layer, {}).get("type") == "CUT")
            def_vias[name] = {"layers": sorted(found, key=lambda layer: layers[layer]["order"]), "cuts": cuts,
                              "boxes": bounds(found)}
    elif section == "COMPONENTS":
        at = next((index for index, token in enumerate(tokens) if token in ("PLACED", "FIXED", "COVER")), None)
        if at is not None:
            components[tokens[1]] = (tokens[2], (int(tokens[at + 2]), int(tokens[at + 3])), tokens[at + 5])
    elif section == "SPECIALNETS":
        net = tokens[1]
        if net not in currents:
            continue
        pins = []
        index = 2
        while index + 3 < len(tokens) and tokens[index] == "(":
            pins.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        net_pins[net] = pins
        net_shapes[net] = special_wiring(tokens)
if dbu is None:
    check.give_up(f"{layout.name} has no UNITS line")
for net in currents:
    if net not in net_shapes:
        check.give_up(f"{layout.name} has no special net {net}")

# macro supply pins from each macro's LEF, cell supply pins from the cell LEF
macro_views = {}
for master in {component[0] for component in components.values()}:
    lef = lef_dir / f"{master}.lef"
    if lef.is_file():
        macro_views.update(lef_macros(lef))
cell_views = lef_macros(lef_dir / "sg13g2_stdcell.lef")

# placed cells by row, and how far a pin shape may reach past its cell
rows = {}
reach_um = 0.0
largest_um = 0.0
unknown_masters = set()
for instance, (master, origin, orientation) in components.items():
    if master in macro_views and macro_views[master]["class"] == "BLOCK":
        continue
    view = cell_views.get(master)
    if view is None:
        unknown_masters.add(master)
        continue
    rows.setdefault(origin[1], []).append((origin[0], instance, master, orientation))
for master in {entry[2] for row in rows.values() for entry in row}:
    width, height = cell_views[master]["size"]
    largest_um = max(largest_um, width, height)
    for rects in cell_views[master]["pins"].values():
        for _, x0, y0, x1, y1 in rects:
            reach_um = max(reach_um, -x0, -y0, x1 - width, y1 - height)
row_ys = sorted(rows)
row_xs = {}
for y in row_ys:
    rows[y].sort()
    row_xs[y] = [entry[0] for entry in rows[y]]
if unknown_masters:
    check.note(f"{len(unknown_masters)} masters in neither the cell LEF nor a macro LEF: {', '.join(sorted(unknown_masters)[:5])}")


def add_rect(index, layer, rect):
    x0, y0, x1, y1 = rect[:4]
    for bx in range(int(x0 // BUCKET_UM), int(x1 // BUCKET_UM) + 1):
        for by in range(int(y0 // BUCKET_UM), int(y1 // BUCKET_UM) + 1):
            index.setdefault((layer, bx, by), []).append(rect)


def holds(rect, point):
    return rect[0] - TOLERANCE_UM <= point[0] <= rect[2] + TOLERANCE_UM and rect[1] - TOLERANCE_UM <= point[1] <= rect[3] + TOLERANCE_UM


# the metal across the current: height for a run in x, width for a run in y, the narrower side otherwise
def across(rect, start, end):
    if abs(start[1] - end[1]) < TOLERANCE_UM:
        return rect[3] - rect[1]
    if abs(start[0] - end[0]) < TOLERANCE_UM:
        return rect[2] - rect[0]
    return min(rect[2] - rect[0], rect[3] - rect[1])


placed_pins = {}


def pin_rects(master, orientation, names):
    key = (master, orientation, names)
    if key not in placed_pins:
        view = cell_views[master]
        placed_pins[key] = [place_rect(rect, (0.0, 0.0), orientation, view["size"])
                            for pin, rects in view["pins"].items() if pin in names for rect in rects]
    return placed_pins[key]


def cell_pin_rects(net, layer, point):
    found = []
    x, y = point[0] * dbu, point[1] * dbu
    margin = (reach_um + TOLERANCE_UM) * dbu
    first = bisect.bisect_left(row_ys, y - largest_um * dbu - margin)
    last = bisect.bisect_right(row_ys, y + margin)
    for row_y in row_ys[first:last]:
        xs = row_xs[row_y]
        at = bisect.bisect_right(xs, x + margin)
        lowest = x - margin - largest_um * dbu
        while at > 0 and xs[at - 1] >= lowest:
            at -= 1
            origin_x, instance, master, orientation = rows[row_y][at]
            names = net_wildcards[net] | net_named[net].get(instance, frozenset())
            for shape_layer, x0, y0, x1, y1 in pin_rects(master, orientation, names):
                if shape_layer != layer:
                    continue
                rect = (x0 + origin_x / dbu, y0 + row_y / dbu, x1 + origin_x / dbu, y1 + row_y / dbu, "cell pin")
                if holds(rect, point):
                    found.append(rect)
    return found


def shapes_at(index, layer, point):
    return [rect for rect in index.get((layer, int(point[0] // BUCKET_UM), int(point[1] // BUCKET_UM)), [])
            if holds(rect, point)]


# a segment in one shape takes the widest such shape; across two shapes that touch, the narrowest of
# both shapes and of their common part
def find_width(index, net, layer, start, end):
    first = shapes_at(index, layer, start)
    whole = [(across(rect, start, end), rect[4]) for rect in first if holds(rect, end)]
    if not whole:
        first += cell_pin_rects(net, layer, start)
        whole = [(across(rect, start, end), rect[4]) for rect in first if holds(rect, end)]
    if whole:
        return max(whole)
    second = shapes_at(index, layer, end) + cell_pin_rects(net, layer, end)
    joined = []
    for a in first:
        for b in second:
            common_x = min(a[2], b[2]) - max(a[0], b[0])
            common_y = min(a[3], b[3]) - max(a[1], b[1])
            if common_x < -TOLERANCE_UM or common_y < -TOLERANCE_UM:
                continue
            joined.append(min(a[2] - a[0], a[3] - a[1], b[2] - b[0], b[3] - b[1], max(common_x, common_y)))
    if joined:
        return max(joined), "two shapes"
    return None, None


# the via at a node, else one whose metal meets the box between the nodes; vias at one place overlap, so the
# one of most cuts stands for them, and of several places the one of fewest cuts is taken
def find_cuts(via_points, via_index, pair, start, end):
    for point in (start, end):
        cuts = via_points.get((pair, round(point[0] * dbu), round(point[1] * dbu)), 0)
        if cuts:
            return cuts
    span = (min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))
    counted = {}
    for bx in range(int(span[0] // BUCKET_UM), int(span[2] // BUCKET_UM) + 1):
        for by in range(int(span[1] // BUCKET_UM), int(span[3] // BUCKET_UM) + 1):
            for center, box, cuts in via_index.get((pair, bx, by), []):
                if box[0] - TOLERANCE_UM <= span[2] and span[0] <= box[2] + TOLERANCE_UM \
                        and box[1] - TOLERANCE_UM <= span[3] and span[1] <= box[3] + TOLERANCE_UM:
                    counted[center] = max(counted.get(center, 0), cuts)
    return min(counted.values(), default=0)


net_wildcards = {}
net_named = {}
worst = {}
reported = []
for net, path in currents.items():
    segments, vias, rects = net_shapes[net]
    index = {}
    for layer, width, start, end, extension in segments:
        half = width / 2.0 / dbu
        reach = half if extension is None else extension / dbu
        (ax, ay), (bx, by) = (start[0] / dbu, start[1] / dbu), (end[0] / dbu, end[1] / dbu)
        if ay == by:
            add_rect(index, layer, (min(ax, bx) - reach, ay - half, max(ax, bx) + reach, ay + half, "special wire"))
        else:
            add_rect(index, layer, (ax - half, min(ay, by) - reach, ax + half, max(ay, by) + reach, "special wire"))
    for layer, x0, y0, x1, y1 in rects:
        add_rect(index, layer, (x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu, "special wire"))
    wildcard = frozenset(pin for instance, pin in net_pins[net] if instance == "*")
    net_wildcards[net] = wildcard
    for instance, pin in net_pins[net]:
        if instance not in ("*", "PIN"):
            net_named.setdefault(net, {}).setdefault(instance, set()).add(pin)
    net_named[net] = {instance: frozenset(pins) for instance, pins in net_named.get(net, {}).items()}
    for instance, (master, origin, orientation) in components.items():
        view = macro_views.get(master)
        if view is None or view["class"] != "BLOCK":
            continue
        for pin, shapes in view["pins"].items():
            if pin in wildcard or (instance, pin) in net_pins[net]:
                for rect in shapes:
                    layer, x0, y0, x1, y1 = place_rect(rect, (origin[0] / dbu, origin[1] / dbu), orientation, view["size"])
                    add_rect(index, layer, (x0, y0, x1, y1, "macro pin"))

    via_points = {}
    via_index = {}
    for name, (x, y) in vias:
        via = def_vias.get(name)
        if via is None:
            check.give_up(f"via {name} of {net} is defined neither in {layout.name} nor in the LEF")
        pair = frozenset((via["layers"][0], via["layers"][-1]))
        key = (pair, x, y)
        via_points[key] = max(via_points.get(key, 0), via["cuts"])
        for layer, (x0, y0, x1, y1) in via["boxes"].items():
            if layer not in pair:
                continue
            box = (x0 + x / dbu, y0 + y / dbu, x1 + x / dbu, y1 + y / dbu)
            for bx in range(int(box[0] // BUCKET_UM), int(box[2] // BUCKET_UM) + 1):
                for by in range(int(box[1] // BUCKET_UM), int(box[3] // BUCKET_UM) + 1):
                    via_index.setdefault((pair, bx, by), []).append(((x, y), box, via["cuts"]))

    judged = dict.fromkeys(KINDS, 0)
    skipped = 0
    with path.open() as handle:
        reader = csv.reader(handle)
        header = [column.strip().lower() for column in next(reader, [])]
        wanted = ["node0 layer", "node0 x location", "node0 y location", "node1 layer", "node1 x location",
                  "node1 y location", "current"]
        if any(column not in header for column in wanted):
            check.give_up(f"{path} has columns {header}, not the node and current columns this check reads")
        columns = [header.index(column) for column in wanted]
        for number, row in enumerate(reader, start=2):
            try:
                layer0, x0, y0, layer1, x1, y1, amperes = (row[column].strip() for column in columns)
                start = (float(x0), float(y0))
                end = (float(x1), float(y1))
                milliamperes = abs(float(amperes)) * 1000.0
            except (IndexError, ValueError):
                check.give_up(f"{path} line {number} cannot be read: {row}")
            if layer0 not in layers or layer1 not in layers:
                check.give_up(f"{path} line {number} names a layer the LEF lacks: {layer0}, {layer1}")
            where = f"{net} ({start[0]:.3f}, {start[1]:.3f})"
            if layer0 == layer1:
                if start == end:
                    skipped += 1
                    continue
                where += f" to ({end[0]:.3f}, {end[1]:.3f})"
                width, kind = find_width(index, net, layer0, start, end)
                if width is None:
                    check.miss(f"{where} on {layer0}: no shape of the layout holds this segment")
                    continue
                if width <= 0:
                    check.miss(f"{where} on {layer0}: its shapes meet in a point")
                    continue
                layer = layer0
                density = milliamperes / width
                detail = f"{milliamperes:.3f} mA over {width:.2f} um {KINDS[kind]}"
            else:
                kind = "via"
                layer = cut_between(layer0, layer1)
                cuts = 0 if layer is None else find_cuts(via_points, via_index, frozenset((layer0, layer1)), start, end)
                where += f" {layer0} to ({end[0]:.3f}, {end[1]:.3f}) {layer1}"
                if cuts == 0:
                    check.miss(f"{where}: no via of the layout there")
                    continue
                density = milliamperes / cuts
                detail = f"{milliamperes:.3f} mA over {cuts} cuts"
            ratio = density / layers[layer]["limit"]
            judged[kind] += 1
            if ratio > worst.get(layer, (0.0, ""))[0]:
                worst[layer] = (ratio, f"{where}, {detail}")
            if ratio > REPORTED_RATIO:
                reported.append((ratio, layer, where, detail))
            if ratio > 1.0:
                check.miss(f"{where} on {layer}: {detail}, {ratio:.2f} times the limit of {layers[layer]['limit']} mA")
    counts = ", ".join(f"{count} on {kind}s" if kind != "two shapes" else f"{count} across two shapes"
                       for kind, count in judged.items())
    print(f"{net}: {sum(judged.values())} judged ({counts}), {skipped} points of no length left out", flush=True)
    for kind, count in judged.items():
        check.figure(f"grid_em_{net}_{kind.replace(' ', '_')}", count)
    if sum(judged.values()) == 0:
        check.give_up(f"no segment of {net} was judged")

with (out_dir / "grid_em.csv").open("w") as handle:
    handle.write("ratio,layer,place,current\n")
    for ratio, layer, where, detail in sorted(reported, reverse=True):
        handle.write(f"{ratio:.3f},{layer},{where},{detail}\n")
(out_dir / "misses.txt").write_text("".join(line + "\n" for line in check.misses))

for layer in sorted(worst, key=lambda name: layers[name]["order"]):
    ratio, where = worst[layer]
    check.figure(f"grid_em_ratio_{layer}", ratio)
    print(f"worst {layer}: {ratio:.3f} of the limit at {where}", flush=True)
if not worst:
    check.give_up("no segment was judged")
overall = max(worst, key=lambda name: worst[name][0])
check.figure("grid_em_ratio", worst[overall][0])
check.finish(f"worst {worst[overall][0]:.3f} of the limit on {overall}, {layout.name}")
