import csv
import os
from pathlib import Path

from check_common import Check, def_sections, lef_layers, lef_macros, place_rect, special_wiring

BUCKET_UM = 20.0
TOLERANCE_UM = 0.01
REPORTED_RATIO = 0.5

check = Check("check_grid_em")
layout = check.input_file("CHECK_DEF", "layout")
limits_lef = check.input_file("CHECK_TECH_LEF", "technology LEF")
lef_dir = Path(os.environ.get("CHECK_LEF_DIR", ""))
if not (lef_dir / "sg13g2_tech.lef").is_file():
    check.give_up(f"no layout LEF folder: CHECK_LEF_DIR is {lef_dir}")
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


# vias of the layout, their layers and cuts
dbu = None
def_vias = {name: {"layers": via["layers"], "cuts": max((count for layer, count in via["cuts"].items()
                                                        if layers.get(layer, {}).get("type") == "CUT"), default=0)}
            for name, via in lef_vias.items()}
components = {}
net_pins = {}
net_shapes = {}
for section, tokens in def_sections(layout, ("VIAS", "COMPONENTS", "SPECIALNETS")):
    if section == "UNITS":
        dbu = float(tokens[0])
    elif section == "VIAS":
        name = tokens[1]
        if "LAYERS" in tokens:
            at = tokens.index("LAYERS")
            rows, columns = 1, 1
            if "ROWCOL" in tokens:
                at_rowcol = tokens.index("ROWCOL")
                rows, columns = int(tokens[at_rowcol + 1]), int(tokens[at_rowcol + 2])
            def_vias[name] = {"layers": tokens[at + 1:at + 4], "cuts": rows * columns}
        else:
            rect_layers = [tokens[index + 1] for index, token in enumerate(tokens) if token == "RECT"]
            cuts = sum(1 for layer in rect_layers if layers.get(layer, {}).get("type") == "CUT")
            def_vias[name] = {"layers": sorted(set(rect_layers), key=lambda layer: layers[layer]["order"]), "cuts": cuts}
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

# macro supply pins carry grid current too
macro_views = {}
for master in {component[0] for component in components.values()}:
    lef = lef_dir / f"{master}.lef"
    if lef.is_file():
        macro_views.update(lef_macros(lef))


def add_rect(index, layer, x0, y0, x1, y1):
    rect = (x0, y0, x1, y1)
    for bx in range(int(x0 // BUCKET_UM), int(x1 // BUCKET_UM) + 1):
        for by in range(int(y0 // BUCKET_UM), int(y1 // BUCKET_UM) + 1):
            index.setdefault((layer, bx, by), []).append(rect)


def find_width(index, layer, start, end):
    widest = None
    horizontal = abs(start[1] - end[1]) < TOLERANCE_UM
    for x0, y0, x1, y1 in index.get((layer, int(start[0] // BUCKET_UM), int(start[1] // BUCKET_UM)), []):
        inside = all(x0 - TOLERANCE_UM <= x <= x1 + TOLERANCE_UM and y0 - TOLERANCE_UM <= y <= y1 + TOLERANCE_UM
                     for x, y in (start, end))
        if inside:
            width = (y1 - y0) if horizontal else (x1 - x0)
            widest = width if widest is None else max(widest, width)
    return widest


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
            add_rect(index, layer, min(ax, bx) - reach, ay - half, max(ax, bx) + reach, ay + half)
        else:
            add_rect(index, layer, ax - half, min(ay, by) - reach, ax + half, max(ay, by) + reach)
    for layer, x0, y0, x1, y1 in rects:
        add_rect(index, layer, x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu)
    wildcard = {pin for instance, pin in net_pins[net] if instance == "*"}
    for instance, (master, origin, orientation) in components.items():
        view = macro_views.get(master)
        if view is None or view["class"] != "BLOCK":
            continue
        for pin, pin_rects in view["pins"].items():
            if pin in wildcard or (instance, pin) in net_pins[net]:
                for rect in pin_rects:
                    layer, x0, y0, x1, y1 = place_rect(rect, (origin[0] / dbu, origin[1] / dbu), orientation, view["size"])
                    add_rect(index, layer, x0, y0, x1, y1)

    cut_count = {}
    for name, (x, y) in vias:
        via = def_vias.get(name)
        if via is None:
            check.give_up(f"via {name} of {net} is defined neither in {layout.name} nor in the LEF")
        key = (frozenset((via["layers"][0], via["layers"][-1])), x, y)
        cut_count[key] = cut_count.get(key, 0) + via["cuts"]

    judged = 0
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
            where = f"{net} ({start[0]:.2f}, {start[1]:.2f})"
            if layer0 == layer1:
                if start == end:
                    skipped += 1
                    continue
                width = find_width(index, layer0, start, end)
                if width is None:
                    check.miss(f"{where} to ({end[0]:.2f}, {end[1]:.2f}) on {layer0}: no shape of the layout holds this segment")
                    continue
                layer = layer0
                density = milliamperes / width
                detail = f"{milliamperes:.3f} mA over {width:.2f} um"
            else:
                layer = cut_between(layer0, layer1)
                key = (frozenset((layer0, layer1)), round(start[0] * dbu), round(start[1] * dbu))
                cuts = cut_count.get(key, 0)
                if layer is None or cuts == 0:
                    check.miss(f"{where} {layer0} to {layer1}: no via of the layout there")
                    continue
                density = milliamperes / cuts
                detail = f"{milliamperes:.3f} mA over {cuts} cuts"
            ratio = density / layers[layer]["limit"]
            judged += 1
            if ratio > worst.get(layer, (0.0, ""))[0]:
                worst[layer] = (ratio, f"{where}, {detail}")
            if ratio > REPORTED_RATIO:
                reported.append((ratio, layer, where, detail))
            if ratio > 1.0:
                check.miss(f"{where} on {layer}: {detail}, {ratio:.2f} times the limit of {layers[layer]['limit']} mA")
    print(f"{net}: {judged} segments and vias judged, {skipped} points of no length left out", flush=True)
    if judged == 0:
        check.give_up(f"no segment of {net} was judged")

with (out_dir / "grid_em.csv").open("w") as handle:
    handle.write("ratio,layer,place,current\n")
    for ratio, layer, where, detail in sorted(reported, reverse=True):
        handle.write(f"{ratio:.3f},{layer},{where},{detail}\n")

for layer in sorted(worst, key=lambda name: layers[name]["order"]):
    ratio, where = worst[layer]
    check.figure(f"grid_em_ratio_{layer}", ratio)
    print(f"worst {layer}: {ratio:.3f} of the limit at {where}", flush=True)
overall = max(worst, key=lambda name: worst[name][0])
check.figure("grid_em_ratio", worst[overall][0])
check.finish(f"worst {worst[overall][0]:.3f} of the limit on {overall}, {layout.name}")
