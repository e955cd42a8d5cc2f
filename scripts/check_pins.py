"""Outline and pins of the first chip's block against release 1.3's.

The chip's top level is wired to release 1.3's ports, pin shapes and pin order, so
release 1.4 keeps its DIEAREA and its PINS section. The fixture holds both, with the
header statements needed to read them, as written from release 1.3's final.def.

    python3 scripts/check_pins.py DEF FIXTURE             compare DEF with the fixture
    python3 scripts/check_pins.py DEF FIXTURE --placed    the same, with the nets of outputs noted only
    python3 scripts/check_pins.py --write DEF13 FIXTURE   write the fixture from release 1.3's DEF
"""
import argparse
import hashlib
import re
import sys
from pathlib import Path

RELEASE13_MD5 = "16d6dd6ee3260967267ee39e052e6729"
HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS")
LISTED_MISSES = 20

# FIXED and PLACED are one kind of placement here: the chip sees only where a pin is, and a
# pin that a later stage moved shows in that stage's DEF
PLACEMENTS = {"FIXED": "placed", "PLACED": "placed", "COVER": "cover"}


class Unparsed(Exception):
    pass


def strip_comments(text):
    return re.sub(r"(^|\s)#[^\n]*", r"\1", text)


def tokenize(text):
    return re.findall(r"[();]|[^\s();]+", strip_comments(text))


def header(text):
    statements = {}
    for keyword in HEADER:
        found = re.search(rf"^[ \t]*{keyword}\b[^;\n]*;[ \t]*$", text, re.M)
        if not found:
            raise Unparsed(f"no {keyword} statement")
        statements[keyword] = found.group(0).strip()
    return statements


def points(tokens, index, resolve_stars=False):
    """Points "( x y )" from tokens[index], until the first token that is not "(" ."""
    found = []
    while index < len(tokens) and tokens[index] == "(":
        if index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise Unparsed(f"a point ends in '{' '.join(tokens[index:index + 4])}'")
        point = []
        for axis, value in enumerate(tokens[index + 1:index + 3]):
            if value == "*" and resolve_stars and found:
                point.append(found[-1][axis])
            elif re.fullmatch(r"-?\d+", value):
                point.append(int(value))
            else:
                raise Unparsed(f"a point has the coordinate '{value}'")
        found.append(tuple(point))
        index += 4
    return found, index


def die_area(text):
    found = re.search(r"^[ \t]*DIEAREA\b([^;]*);", text, re.M)
    if not found:
        raise Unparsed("no DIEAREA statement")
    tokens = tokenize(found.group(1))
    corners, end = points(tokens, 0)
    if end != len(tokens) or len(corners) < 2:
        raise Unparsed(f"DIEAREA reads '{found.group(0).strip()}'")
    return tuple(corners), found.group(0).strip()


def pins_section(text):
    start = re.search(r"^[ \t]*PINS[ \t]+(\d+)[ \t]*;", text, re.M)
    if not start:
        raise Unparsed("no PINS section")
    end = re.search(r"^[ \t]*END[ \t]+PINS\b", text[start.end():], re.M)
    if not end:
        raise Unparsed("the PINS section has no END PINS")
    body = text[start.end():start.end() + end.start()]
    full = text[start.start():start.end() + end.end()]
    return int(start.group(1)), body, full


def show_points(corners):
    return " ".join(f"( {x} {y} )" for x, y in corners)


def read_layer_rule(tokens, index):
    """Optional MASK, SPACING or DESIGNRULEWIDTH after a layer name."""
    rule = []
    while index < len(tokens) and tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
        rule += tokens[index:index + 2]
        index += 2
    return tuple(rule), index


def parse_pin(tokens):
    if len(tokens) < 2 or tokens[0] != "-":
        raise Unparsed(f"a pin block starts with '{' '.join(tokens[:3])}'")
    name = tokens[1]
    pin = {"net": None, "special": False, "direction": None, "use": None, "ports": []}
    port = None
    index = 2

    def current_port():
        nonlocal port
        if port is None:
            port = {"shapes": [], "placement": None}
            pin["ports"].append(port)
        return port

    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise Unparsed(f"pin {name}: unparsed '{' '.join(tokens[index:index + 3])}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("NET", "DIRECTION", "USE"):
            if index >= len(tokens) or tokens[index] in ("+", "("):
                raise Unparsed(f"pin {name}: {keyword} has no value")
            pin[keyword.lower()] = tokens[index]
            index += 1
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "PORT":
            port = None
            current_port()
        elif keyword in ("LAYER", "POLYGON"):
            layer = tokens[index] if index < len(tokens) else ""
            rule, index = read_layer_rule(tokens, index + 1)
            corners, index = points(tokens, index, resolve_stars=keyword == "POLYGON")
            if keyword == "LAYER":
                if len(corners) != 2:
                    raise Unparsed(f"pin {name}: LAYER {layer} has {len(corners)} points")
                (x0, y0), (x1, y1) = corners
                corners = [(min(x0, x1), min(y0, y1)), (max(x0, x1), max(y0, y1))]
            elif len(corners) < 3:
                raise Unparsed(f"pin {name}: POLYGON {layer} has {len(corners)} points")
            current_port()["shapes"].append(" ".join((keyword, layer) + rule) + " " + show_points(corners))
        elif keyword == "VIA":
            via = tokens[index] if index < len(tokens) else ""
            rule, index = read_layer_rule(tokens, index + 1)
            corners, index = points(tokens, index)
            if len(corners) != 1:
                raise Unparsed(f"pin {name}: VIA {via} has {len(corners)} points")
            current_port()["shapes"].append(" ".join(("VIA", via) + rule) + " " + show_points(corners))
        elif keyword in PLACEMENTS:
            corners, index = points(tokens, index)
            if len(corners) != 1 or index >= len(tokens) or tokens[index] in ("+", "("):
                raise Unparsed(f"pin {name}: {keyword} has no point and orientation")
            current_port()["placement"] = (keyword, corners[0], tokens[index])
            index += 1
        else:
            raise Unparsed(f"pin {name}: unparsed statement '+ {keyword}'")
    if pin["net"] is None:
        raise Unparsed(f"pin {name} has no NET")
    return name, pin


def parse_pins(count, body):
    tokens = tokenize(body)
    if tokens and tokens[-1] != ";":
        raise Unparsed(f"the PINS section ends in '{' '.join(tokens[-3:])}' without ';'")
    pins = {}
    order = []
    statement = []
    for token in tokens:
        if token != ";":
            statement.append(token)
            continue
        name, pin = parse_pin(statement)
        if name in pins:
            raise Unparsed(f"pin {name} is listed twice")
        pins[name] = pin
        order.append(name)
        statement = []
    if len(order) != count:
        raise Unparsed(f"PINS {count} heads a section of {len(order)} pins")
    return pins, order


def read_def(path):
    try:
        text = Path(path).read_text()
        statements = header(text)
        die, die_line = die_area(text)
        count, body, full = pins_section(text)
        pins, order = parse_pins(count, body)
    except (OSError, UnicodeDecodeError) as error:
        raise Unparsed(f"{path}: {error}")
    except Unparsed as error:
        raise Unparsed(f"{path}: {error}")
    return {"header": statements, "die": die, "die_line": die_line,
            "pins": pins, "order": order, "pins_text": full}


def compare_pin(name, pin, held, placed):
    misses = []
    for field in ("net", "special", "direction", "use"):
        if field == "net" and placed and held["direction"] == "OUTPUT":
            continue
        if pin[field] != held[field]:
            misses.append(f"pin {name}: {field} {pin[field]}, release 1.3 has {held[field]}")
    if len(pin["ports"]) != len(held["ports"]):
        misses.append(f"pin {name}: {len(pin['ports'])} ports, release 1.3 has {len(held['ports'])}")
        return misses, []
    restated = []
    for number, (port, held_port) in enumerate(zip(pin["ports"], held["ports"]), 1):
        where = f"pin {name}: port {number}" if len(pin["ports"]) > 1 else f"pin {name}:"
        shapes, held_shapes = sorted(port["shapes"]), sorted(held_port["shapes"])
        lacking = [shape for shape in held_shapes if shape not in shapes]
        extra = [shape for shape in shapes if shape not in held_shapes]
        if lacking:
            misses.append(f"{where} shapes lack {lacking[0]}{more(lacking)}")
        if extra:
            misses.append(f"{where} shapes add {extra[0]}{more(extra)}")
        if not lacking and not extra and shapes != held_shapes:
            misses.append(f"{where} {len(shapes)} shapes, release 1.3 has {len(held_shapes)}")
        place, held_place = port["placement"], held_port["placement"]
        if place is None or held_place is None:
            if place != held_place:
                misses.append(f"{where} placement {show_placement(place)}, release 1.3 has {show_placement(held_place)}")
            continue
        if PLACEMENTS[place[0]] != PLACEMENTS[held_place[0]] or place[1:] != held_place[1:]:
            misses.append(f"{where} placement {show_placement(place)}, release 1.3 has {show_placement(held_place)}")
        elif place[0] != held_place[0]:
            restated.append((name, place[0], held_place[0]))
    return misses, restated


def more(names):
    return f" and {len(names) - 1} more" if len(names) > 1 else ""


def show_placement(place):
    if place is None:
        return "none"
    status, (x, y), orient = place
    return f"{status} ( {x} {y} ) {orient}"


def compare(layout, held, placed):
    misses = []
    for keyword in ("DESIGN", "UNITS"):
        value, held_value = (data["header"][keyword][len(keyword):].rstrip(" ;").strip()
                             for data in (layout, held))
        if value != held_value:
            misses.append(f"{keyword.lower()} {value}, release 1.3 has {held_value}")
    if layout["die"] != held["die"]:
        misses.append(f"die area {show_points(layout['die'])}, release 1.3 has {show_points(held['die'])}")

    pins, held_pins = layout["pins"], held["pins"]
    for name in held["order"]:
        if name not in pins:
            misses.append(f"pin {name}: missing")
    for name in layout["order"]:
        if name not in held_pins:
            misses.append(f"pin {name}: not a pin of release 1.3")

    restated = []
    for name in held["order"]:
        if name in pins:
            pin_misses, pin_restated = compare_pin(name, pins[name], held_pins[name], placed)
            misses += pin_misses
            restated += pin_restated

    # order of the pins that both have, so a missing pin is not also an order miss
    order = [name for name in layout["order"] if name in held_pins]
    held_order = [name for name in held["order"] if name in pins]
    for position, (name, held_name) in enumerate(zip(order, held_order), 1):
        if name != held_name:
            misses.append(f"pin order: place {position} holds {name}, release 1.3 has {held_name} there")
            break
    return misses, restated


def write_fixture(source, fixture):
    data = Path(source).read_bytes()
    digest = hashlib.md5(data).hexdigest()
    if digest != RELEASE13_MD5:
        sys.exit(f"check_pins: {source} has md5 {digest}, release 1.3's final.def has {RELEASE13_MD5}")
    layout = read_def(source)
    lines = [f"# generated by scripts/check_pins.py --write from release 1.3's final.def (md5 {digest})"]
    lines += [layout["header"][keyword] for keyword in HEADER]
    lines += [layout["die_line"], layout["pins_text"], "END DESIGN"]
    Path(fixture).write_text("\n".join(lines) + "\n")
    print(f"check_pins: wrote {fixture}, {len(layout['order'])} pins and the outline of {source}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("fixture")
    parser.add_argument("--write", action="store_true")
    parser.add_argument("--placed", action="store_true")
    args = parser.parse_args()

    try:
        if args.write:
            write_fixture(args.def_file, args.fixture)
            return 0
        held = read_def(args.fixture)
        layout = read_def(args.def_file)
    except Unparsed as error:
        print(f"check_pins: FAIL, cannot read {error}")
        return 2

    misses, restated = compare(layout, held, args.placed)

    # the placement ties each scan output to its chain's last flop, and the tree stage gives every
    # output port a buffer and a net of its own name, so the nets of a placed DEF's outputs are
    # listed, not compared
    if args.placed:
        other_nets = [name for name in held["order"] if name in layout["pins"]
                      and held["pins"][name]["direction"] == "OUTPUT"
                      and layout["pins"][name]["net"] != held["pins"][name]["net"]]
        if other_nets:
            print(f"check_pins: note, output {other_nets[0]}{more(other_nets)} on other nets than in release 1.3,"
                  " not compared in a placed DEF")
    if restated:
        name, status, held_status = restated[0]
        print(f"check_pins: note, {name}{more(restated)} {status} where release 1.3 has {held_status}, at the same place")
    for miss in misses[:LISTED_MISSES]:
        print(f"MISS  {miss}")
    if misses:
        counted = "1 difference" if len(misses) == 1 else f"{len(misses)} differences"
        shown = f", the first {LISTED_MISSES} listed" if len(misses) > LISTED_MISSES else ""
        print(f"check_pins: FAIL, {counted} from release 1.3 in {args.def_file}{shown}")
        return 1
    print(f"check_pins: PASS, {len(layout['order'])} pins and the outline as release 1.3's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
