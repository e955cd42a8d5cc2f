#!/usr/bin/env python3
"""Wires of named nets in two routed DEFs of the same block, and the other nets' wires near them.

  trace_wires.py lengths OLD.def NEW.def NET...
  trace_wires.py near OLD.def NEW.def NET... [--within UM] [--window X1,Y1,X2,Y2]
  trace_wires.py revert OLD.def NEW.def OUT.def NET...

lengths prints each net's pins and its wire length and via count by layer in both layouts.
near lists every other net with a wire or via on the same or an adjacent metal layer within
--within um of the named nets' wires (or inside --window, in um), with what it has there in
each layout. revert writes NEW.def with the routes of the named nets taken from OLD.def
(a net that OLD.def lacks loses its route), for extraction with one neighbour put back.
"""

import argparse
import re
import sys
from collections import defaultdict

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
DEFAULT_WIDTH = {"Metal1": 160, "Metal2": 200, "Metal3": 200, "Metal4": 200, "Metal5": 200,
                 "TopMetal1": 1640, "TopMetal2": 2000}
# metal pads of the router's vias, half sizes in DEF units (enough to find a neighbour)
VIA_PAD = 250


class Net:
    def __init__(self, name):
        self.name = name
        self.pins = []
        self.rule = None
        self.text = []
        self.wires = []   # (layer, x1, y1, x2, y2, width), centre lines
        self.rects = []   # (layer, x1, y1, x2, y2), patches
        self.vias = []    # (via, lower metal, upper metal, x, y)


def via_layers(name):
    match = re.match(r"(?i)via(\d)", name)
    if match:
        lower = int(match.group(1))
        return f"Metal{lower}", f"Metal{lower + 1}"
    if name.lower().startswith("topvia1") or name.startswith("via5_6"):
        return "Metal5", "TopMetal1"
    if name.lower().startswith("topvia2"):
        return "TopMetal1", "TopMetal2"
    raise ValueError(f"via {name} of unknown layers")


def parse_route(net, tokens, rules):
    """one ROUTED/NEW statement: layer, options, points, vias and patches"""
    layer = tokens[0]
    index = 1
    taper = False
    while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
        if tokens[index] == "TAPER":
            taper = True
            index += 1
        else:
            index += 2
    width = DEFAULT_WIDTH.get(layer, 200)
    if net.rule and not taper and layer in rules.get(net.rule, {}):
        width = rules[net.rule][layer]
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and (x, y) != last:
                net.wires.append((layer, last[0], last[1], x, y, width))
            last = (x, y)
            index = end + 1
        elif token == "RECT":
            values = [int(v) for v in tokens[index + 2:index + 6]]
            net.rects.append((layer, last[0] + values[0], last[1] + values[1],
                              last[0] + values[2], last[1] + values[3]))
            index += 7
        elif token == "VIRTUAL":
            index += 1
        else:
            lower, upper = via_layers(token)
            net.vias.append((token, lower, upper, last[0], last[1]))
            index += 1


def read_def(path, wanted=None):
    """nets of the NETS section (all, or those named), with the non-default rules' widths"""
    nets = {}
    rules = {}
    with open(path) as handle:
        lines = iter(handle)
        units = 1000
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NONDEFAULTRULES"):
                for line in lines:
                    if line.startswith("END NONDEFAULTRULES"):
                        break
                    tokens = line.split()
                    if tokens[:1] == ["-"]:
                        rule = tokens[1]
                        rules[rule] = {}
                    elif tokens[:2] == ["+", "LAYER"]:
                        rules[rule][tokens[2]] = int(tokens[4])
            if line.startswith("NETS "):
                break
        else:
            sys.exit(f"trace_wires: {path} has no NETS section")
        if units != 1000:
            sys.exit(f"trace_wires: {path} has {units} units a micron, 1000 expected")

        statement = []
        for line in lines:
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            head = text.split(None, 2)
            name = head[1]
            if wanted is not None and name not in wanted:
                continue
            net = Net(name)
            net.text = text
            net.pins = re.findall(r"\( (\S+) (\S+) \)", text.split("+", 1)[0])
            rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
            net.rule = rule.group(1) if rule else None
            body = re.split(r"\+ (?:ROUTED|FIXED|COVER)\b", text, maxsplit=1)
            if len(body) == 2:
                routes = re.split(r"\bNEW\b", body[1].split(";")[0])
                for route in routes:
                    tokens = route.replace("(", " ( ").replace(")", " ) ").split()
                    if "+" in tokens:
                        tokens = tokens[:tokens.index("+")]
                    if tokens:
                        parse_route(net, tokens, rules)
            nets[name] = net
    return nets


def lengths(net):
    by_layer = defaultdict(float)
    for layer, x1, y1, x2, y2, _ in net.wires:
        by_layer[layer] += (abs(x2 - x1) + abs(y2 - y1)) / 1000
    vias = defaultdict(int)
    for via, lower, upper, _, _ in net.vias:
        vias[f"{lower}-{upper}"] += 1
    return by_layer, vias


def shapes(net):
    """every metal shape of a net as (layer, x1, y1, x2, y2), wire ends extended by half a width"""
    out = []
    for layer, x1, y1, x2, y2, width in net.wires:
        half = width // 2
        out.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    out.extend(net.rects)
    for _, lower, upper, x, y in net.vias:
        for layer in (lower, upper):
            out.append((layer, x - VIA_PAD, y - VIA_PAD, x + VIA_PAD, y + VIA_PAD))
    return out


def adjacent(layer):
    if layer not in METALS:
        return {layer}
    index = METALS.index(layer)
    return set(METALS[max(0, index - 1):index + 2])


def overlaps(a, b):
    return a[1] < b[3] and b[1] < a[3] and a[2] < b[4] and b[2] < a[4]


def command_lengths(args):
    for label, path in (("old", args.old), ("new", args.new)):
        nets = read_def(path, set(args.nets))
        for name in args.nets:
            if name not in nets:
                sys.exit(f"trace_wires: {name} is not in {path}")
            net = nets[name]
            by_layer, vias = lengths(net)
            pins = " ".join(f"{inst}/{pin}" if inst != "PIN" else f"port {pin}" for inst, pin in net.pins)
            print(f"{label} {name}: pins {pins}")
            print(f"{label} {name}: wire " + ", ".join(f"{layer} {by_layer[layer]:.3f} um" for layer in METALS if layer in by_layer)
                  + f", total {sum(by_layer.values()):.3f} um")
            print(f"{label} {name}: vias " + ", ".join(f"{key} {count}" for key, count in sorted(vias.items())))


def windows_of(args, nets):
    windows = []
    if args.window:
        x1, y1, x2, y2 = (round(float(v) * 1000) for v in args.window.split(","))
        for layer in METALS:
            windows.append((layer, x1, y1, x2, y2))
        return windows
    reach = round(args.within * 1000)
    for name in args.nets:
        for layer, x1, y1, x2, y2 in shapes(nets[name]):
            for near_layer in adjacent(layer):
                windows.append((near_layer, x1 - reach, y1 - reach, x2 + reach, y2 + reach))
    return windows


def command_near(args):
    old = read_def(args.old)
    new = read_def(args.new)
    for name in args.nets:
        if name not in old or name not in new:
            sys.exit(f"trace_wires: {name} is not in both layouts")
    windows_old = windows_of(args, old)
    windows_new = windows_of(args, new)

    def inside(nets, windows):
        found = defaultdict(set)
        by_layer = defaultdict(list)
        for window in windows:
            by_layer[window[0]].append(window)
        for name, net in nets.items():
            if name in args.nets:
                continue
            for shape in shapes(net):
                if any(overlaps(shape, window) for window in by_layer[shape[0]]):
                    found[name].add(shape)
        return found

    near_old = inside(old, windows_old)
    near_new = inside(new, windows_new)
    print(f"near {' '.join(args.nets)}: {len(near_old)} nets in the old layout, {len(near_new)} in the new")
    for name in sorted(set(near_old) | set(near_new)):
        before = near_old.get(name, set())
        after = near_new.get(name, set())
        same_route = name in old and name in new and old[name].text == new[name].text
        if before == after and same_route:
            continue
        state = ("new net" if name not in old else "removed net" if name not in new
                 else "rerouted" if not same_route else "same")
        gained = after - before
        lost = before - after
        def summary(items):
            area = defaultdict(float)
            for layer, x1, y1, x2, y2 in items:
                area[layer] += (x2 - x1) * (y2 - y1) / 1e6
            return ", ".join(f"{layer} {area[layer]:.3f} um2" for layer in METALS if layer in area) or "-"
        print(f"{name}: {state}; near shapes only in new: {summary(gained)}; only in old: {summary(lost)}")
        if args.shapes:
            for tag, items in (("+", gained), ("-", lost)):
                for layer, x1, y1, x2, y2 in sorted(items):
                    print(f"    {tag} {layer} ({x1 / 1000:.3f} {y1 / 1000:.3f}) ({x2 / 1000:.3f} {y2 / 1000:.3f})")


def command_revert(args):
    old = read_def(args.old, set(args.nets))
    present = set(read_def(args.new, set(args.nets)))
    # a net that the new layout no longer has comes back as a bare wire, its cells being gone
    gone = [name for name in args.nets if name in old and name not in present]
    with open(args.new) as source, open(args.out, "w") as out:
        in_nets = False
        statement = []
        for line in source:
            if line.startswith("NETS "):
                in_nets = True
                out.write(f"NETS {int(line.split()[1]) + len(gone)} ;\n")
                continue
            if line.startswith("END NETS"):
                in_nets = False
                for name in gone:
                    route = re.split(r"(\+ (?:ROUTED|FIXED|COVER)\b)", old[name].text, maxsplit=1)
                    out.write(f"    - {name} + USE SIGNAL\n      " + "".join(route[1:]))
                    print(f"revert {name}: route of the old layout, without its pins")
            if not in_nets:
                out.write(line)
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            name = text.split(None, 2)[1]
            if name in args.nets:
                head = re.split(r"\+ (?:ROUTED|FIXED|COVER)\b", text, maxsplit=1)[0]
                if name in old:
                    parts = re.split(r"(\+ (?:ROUTED|FIXED|COVER)\b)", old[name].text, maxsplit=1)
                    text = head.rstrip() + "\n      " + "".join(parts[1:]) if len(parts) == 3 else head.rstrip() + " ;\n"
                else:
                    text = head.rstrip().rstrip(";").rstrip() + " ;\n"
                print(f"revert {name}: {'route of the old layout' if name in old else 'no route'}")
            out.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="command", required=True)
    for command in ("lengths", "near", "revert"):
        part = sub.add_parser(command)
        part.add_argument("old")
        part.add_argument("new")
        if command == "revert":
            part.add_argument("out")
        part.add_argument("nets", nargs="+")
        if command == "near":
            part.add_argument("--within", type=float, default=2.0)
            part.add_argument("--window")
            part.add_argument("--shapes", action="store_true")
    args = parser.parse_args()
    {"lengths": command_lengths, "near": command_near, "revert": command_revert}[args.command](args)


if __name__ == "__main__":
    main()
