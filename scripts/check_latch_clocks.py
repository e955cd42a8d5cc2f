import csv
import os
import re
from fnmatch import fnmatchcase
from pathlib import Path

from check_common import Check

HOLD_GROUPS = ("u_*.u_input_hold.*", "u_*.g_mask.u_mask_hold.*", "u_bist_hold.*")
LOCKUP_GROUP = "scan_lockup_*"
HOLD_CLOCK = "clk"
MOST_STAGES = 100

check = Check("check_latch_clocks")
netlist = check.input_file("CHECK_NETLIST", "netlist")
liberty = check.input_file("CHECK_CELL_LIB", "cell library")
macro_models = [Path(path) for path in os.environ.get("CHECK_MACRO_MODELS", "").split()]
for path in macro_models:
    if not path.is_file():
        check.give_up(f"macro model {path} does not exist")
out_dir = check.output_dir()


# cells of the Liberty file: pin directions and functions, latch enables, flops, clock gate pins
def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
    text = text.replace("\\\n", " ")
    statement = re.compile(r'\s*(?:(\w+)\s*\(([^()]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;|(\w+)\s*\(([^()]*)\)\s*;|\s*$)')
    cells = {}
    stack = []
    cell = None
    pin = None
    position = 0
    while position < len(text):
        match = statement.match(text, position)
        if match is None or match.end() == position:
            line = text.count("\n", 0, position) + 1
            check.give_up(f"cannot read {path.name} at line {line}: {text[position:position + 60].strip()!r}")
        position = match.end()
        if match[1]:
            group, argument = match[1], match[2].strip().strip('"')
            stack.append(group)
            if group == "cell":
                cell = cells.setdefault(argument, {"pins": {}, "latch": None, "flop": False, "gate": False})
            elif cell is not None and group == "pin" and len(stack) == 3:
                pin = cell["pins"].setdefault(argument, {})
            elif cell is not None and group == "latch":
                cell["latch"] = {}
            elif cell is not None and group in ("ff", "ff_bank"):
                cell["flop"] = True
        elif match[3]:
            if not stack:
                check.give_up(f"{path.name} closes a group that it never opened")
            group = stack.pop()
            if group == "cell":
                cell = None
            elif group == "pin" and len(stack) == 2:
                pin = None
        elif match[4] and cell is not None:
            name, value = match[4], match[5].strip().strip('"')
            where = stack[-1] if stack else None
            if where == "pin" and pin is not None and len(stack) == 3:
                pin[name] = value
            elif where == "latch":
                cell["latch"][name] = value
            elif where == "cell" and name == "clock_gating_integrated_cell":
                cell["gate"] = True
    if stack:
        check.give_up(f"{path.name} ends inside a {stack[-1]} group")
    return cells


TOKEN = re.compile(r"(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/)|(?P<escaped>\\\S+)|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
                   r"|(?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(?P<number>\d+)|(?P<mark>[(){}\[\]:;,.=])", re.S)


# tokens with the line each starts on; a character that no token takes stops the check
def tokens_of(path):
    text = path.read_text()
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            check.give_up(f"cannot read {path.name} at line {line}: {text[position:position + 60].splitlines()[0]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            value = match[0].rstrip() if kind == "escaped" else match[0]
            tokens.append((value, kind, line))
        line += match[0].count("\n")
        position = match.end()
    return tokens


def statements_of(tokens):
    current = []
    for token in tokens:
        if token[0] == ";" and token[1] == "mark":
            yield current
            current = []
        elif token[0] == "endmodule" and not current:
            yield [token]
        else:
            current.append(token)
    if current:
        check.give_up(f"{netlist.name} ends in a statement without ';' from line {current[0][2]}")


class Unreadable(Exception):
    pass


# A small reader for one statement: net references, constants and concatenations, all as bits.
class Reader:
    def __init__(self, statement, widths):
        self.tokens = statement
        self.index = 0
        self.widths = widths

    def peek(self):
        return self.tokens[self.index][0] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise Unreadable("the statement ends early")
        value, kind, _ = self.tokens[self.index]
        if expected is not None and value != expected:
            raise Unreadable(f"'{expected}' expected, '{value}' found")
        self.index += 1
        return value, kind

    def identifier(self):
        value, kind = self.take()
        if kind not in ("name", "escaped"):
            raise Unreadable(f"a name expected, '{value}' found")
        return value

    def number(self):
        value, kind = self.take()
        if kind != "number":
            raise Unreadable(f"a number expected, '{value}' found")
        return int(value)

    def range(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def done(self):
        if self.index != len(self.tokens):
            raise Unreadable(f"'{self.tokens[self.index][0]}' left over")

    def bits(self):
        if self.peek() == "{":
            self.take("{")
            bits = self.bits()
            while self.peek() == ",":
                self.take(",")
                bits += self.bits()
            self.take("}")
            return bits
        value, kind = self.take()
        if kind == "constant":
            return [None] * constant_width(value)
        if kind not in ("name", "escaped"):
            raise Unreadable(f"a net expected, '{value}' found")
        if self.peek() != "[":
            if value in self.widths and self.widths[value] is not None:
                return expand(value, self.widths[value])
            return [value]
        self.take("[")
        high = self.number()
        if self.peek() == ":":
            self.take(":")
            low = self.number()
            self.take("]")
            return expand(value, (high, low))
        self.take("]")
        return [f"{value}[{high}]"]


def constant_width(value):
    size = value.split("'")[0]
    return int(size) if size else 1


def expand(name, width):
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


# pin directions of each module of the macro models, from its port declarations
def macro_directions(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
        pins = modules.setdefault(match[1], {})
        for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:wire\s*)?(?:\[[^\]]*\])?\s*([^;]*);", match[2]):
            for name in re.findall(r"[A-Za-z_]\w*", declaration[2]):
                pins[name] = declaration[1]
    if not modules:
        check.give_up(f"macro model {path} holds no module")
    return modules


library = read_liberty(liberty)
directions = {name: {pin: view.get("direction") for pin, view in cell["pins"].items()} for name, cell in library.items()}
for path in macro_models:
    directions.update(macro_directions(path))


def single_input(cell):
    view = library.get(cell)
    if view is None:
        return None
    inputs = [pin for pin, data in view["pins"].items() if data.get("direction") == "input"]
    outputs = [pin for pin, data in view["pins"].items() if data.get("direction") == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = view["pins"][outputs[0]].get("function", "").replace(" ", "")
    if function in (inputs[0], f"({inputs[0]})"):
        return "buffer", inputs[0], outputs[0]
    if function in (f"!{inputs[0]}", f"({inputs[0]})'", f"{inputs[0]}'", f"!({inputs[0]})"):
        return "inverter", inputs[0], outputs[0]
    return None


def clock_gate_pins(cell):
    view = library.get(cell)
    if view is None or not view["gate"]:
        return None
    clock = [pin for pin, data in view["pins"].items() if data.get("clock_gate_clock_pin") == "true"]
    output = [pin for pin, data in view["pins"].items() if data.get("clock_gate_out_pin") == "true"]
    if len(clock) != 1 or len(output) != 1:
        check.give_up(f"clock gate cell {cell} has no single clock pin and output in {liberty.name}")
    return clock[0], output[0]


# The pin whose level opens the latch, and whether it opens high, from the latch's enable in the
# Liberty file: "!GATE_N" opens while GATE_N is low.
def latch_enable(cell):
    enable = (library[cell]["latch"] or {}).get("enable", "").replace(" ", "")
    match = re.fullmatch(r"(!?)\(?(\w+)\)?('?)", enable)
    if match is None or match[2] not in library[cell]["pins"] or (match[1] and match[3]):
        check.give_up(f"cannot read the enable \"{enable}\" of latch cell {cell} in {liberty.name}")
    return match[2], not (match[1] or match[3])


# the netlist, flat
statements = list(statements_of(tokens_of(netlist)))
widths = {}
ports = {}
alias = {}
instances = {}
top = None
closed = False


def find(net):
    while alias.get(net, net) != net:
        net = alias[net]
    return net


for statement in statements:
    line = statement[0][2] if statement else 0
    reader = Reader(statement, widths)
    try:
        head, kind = reader.take()
        if head == "module":
            if top is not None:
                raise Unreadable(f"a second module in a flat netlist ({top} is open)")
            top = reader.identifier()
            if reader.peek() == "(":
                reader.take("(")
                while reader.peek() != ")":
                    reader.identifier()
                    if reader.peek() == ",":
                        reader.take(",")
                reader.take(")")
            reader.done()
            continue
        if head == "endmodule":
            reader.done()
            closed = True
            continue
        if top is None or closed:
            raise Unreadable("a statement outside a module")
        if head in ("input", "output", "inout", "wire"):
            width = reader.range() if reader.peek() == "[" else None
            names = [reader.identifier()]
            while reader.peek() == ",":
                reader.take(",")
                names.append(reader.identifier())
            reader.done()
            for name in names:
                widths[name] = width
                if head != "wire":
                    ports[name] = head
            continue
        if head == "assign":
            left = reader.bits()
            reader.take("=")
            right = reader.bits()
            reader.done()
            if len(left) != len(right):
                raise Unreadable("sides of different widths")
            for target, source in zip(left, right):
                if target is None:
                    raise Unreadable("a constant on the left")
                alias[find(target)] = find(source) if source is not None else f"constant:{target}"
            continue
        if kind not in ("name", "escaped"):
            raise Unreadable(f"'{head}' starts no statement")
        name = reader.identifier()
        reader.take("(")
        pins = {}
        while reader.peek() == ".":
            reader.take(".")
            pin = reader.identifier()
            reader.take("(")
            pins[pin] = [] if reader.peek() == ")" else reader.bits()
            reader.take(")")
            if reader.peek() == ",":
                reader.take(",")
        reader.take(")")
        reader.done()
        if head not in directions:
            raise Unreadable(f"cell {head} of {name} is in neither {liberty.name} nor the macro models")
        unknown = [pin for pin in pins if pin not in directions[head]]
        if unknown:
            raise Unreadable(f"cell {head} has no pin {unknown[0]}")
        instances[name.lstrip("\\")] = (head, pins)
    except Unreadable as error:
        text = " ".join(token[0] for token in statement)
        check.give_up(f"cannot read {netlist.name} at line {line} ({error}): {text[:100]!r}")
if top is None:
    check.give_up(f"{netlist.name} holds no module")

# drivers of every net bit
drivers = {}
for name, (cell, pins) in instances.items():
    for pin, bits in pins.items():
        if directions[cell][pin] != "output":
            continue
        for bit in bits:
            if bit is None:
                continue
            net = find(bit)
            drivers.setdefault(net, []).append((name, pin))


def single_net(name, pin):
    bits = instances[name][1].get(pin, [])
    if len(bits) != 1 or bits[0] is None:
        return None
    return find(bits[0])


# Back from a net to a port through buffers and inverters, and through clock gates where allowed.
# Gives the port or None, the stages passed, the inversions and the reason the trace stopped.
def trace(net, through_gates):
    stages = []
    inversions = 0
    for _ in range(MOST_STAGES):
        if net is None:
            return None, stages, inversions, "an open or constant pin"
        net = find(net)
        if net.startswith("constant:"):
            return None, stages, inversions, "a constant"
        base = net.split("[")[0]
        if ports.get(base) == "input":
            return net, stages, inversions, None
        sources = drivers.get(net, [])
        if not sources:
            return None, stages, inversions, f"undriven net {net}"
        if len(sources) > 1:
            return None, stages, inversions, f"net {net} with {len(sources)} drivers"
        name, pin = sources[0]
        cell = instances[name][0]
        stage = single_input(cell)
        if stage is not None:
            stages.append((name, cell))
            inversions += stage[0] == "inverter"
            net = single_net(name, stage[1])
            continue
        gate = clock_gate_pins(cell)
        if gate is not None:
            if not through_gates:
                return None, stages, inversions, f"clock gate {name} ({cell})"
            stages.append((name, cell))
            net = single_net(name, gate[0])
            continue
        view = library.get(cell)
        if view is not None and view["flop"]:
            what = "flop"
        elif view is not None and view["latch"] is not None:
            what = "latch"
        elif view is None:
            what = "macro"
        else:
            what = "logic cell"
        return None, stages, inversions, f"{what} {name} ({cell}), pin {pin}"
    return None, stages, inversions, f"no port after {MOST_STAGES} stages"


# the flop whose output reaches a net through buffers and inverters
def feeding_flop(net):
    for _ in range(MOST_STAGES):
        sources = drivers.get(find(net), []) if net else []
        if len(sources) != 1:
            return None
        driver = sources[0][0]
        cell = instances[driver][0]
        if library.get(cell, {}).get("flop"):
            return driver
        stage = single_input(cell)
        if stage is None:
            return None
        net = single_net(driver, stage[1])
    return None


def opens_while_low(inversions, active_high):
    return (inversions % 2 == 1) == active_high


def cell_summary(stages):
    counts = {}
    for _, cell in stages:
        counts[cell] = counts.get(cell, 0) + 1
    return " ".join(f"{cell}*{count}" for cell, count in sorted(counts.items()))


# every latch of the netlist, by its Liberty cell
latches = sorted(name for name, (cell, _) in instances.items()
                 if cell in library and library[cell]["latch"] is not None and not library[cell]["gate"])
if not latches:
    check.give_up(f"{netlist.name} holds no latch")
rows = []
group_counts = {group: 0 for group in HOLD_GROUPS}
hold_stages = []
lockups = 0
lockups_good = 0

for name in latches:
    cell = instances[name][0]
    pin, active_high = latch_enable(cell)
    gate_net = single_net(name, pin)
    group = next((group for group in HOLD_GROUPS if fnmatchcase(name, group)), None)

    # a hold latch takes clk through buffers and inverters alone and opens while clk is low
    if group is not None:
        group_counts[group] += 1
        root, stages, inversions, stop = trace(gate_net, through_gates=False)
        rows.append([name, "hold", cell, pin, gate_net, root or stop, len(stages), inversions, cell_summary(stages)])
        if root is None:
            check.miss(f"hold latch {name}: {pin} reaches {stop} after {len(stages)} buffers and inverters, "
                       f"not {HOLD_CLOCK}")
        elif root != HOLD_CLOCK:
            check.miss(f"hold latch {name}: {pin} comes from port {root}, not {HOLD_CLOCK}")
        elif not opens_while_low(inversions, active_high):
            check.miss(f"hold latch {name}: {pin} reaches {HOLD_CLOCK} through {inversions} "
                       f"inverter{'' if inversions == 1 else 's'}, so the latch is open while {HOLD_CLOCK} is high")
        else:
            hold_stages.append(len(stages))
        continue

    # A lockup latch passes data only into a scan input, which counts in shift alone, where scan_en
    # holds every clock gate open. It must open while the clock of the flop that feeds it is low.
    if fnmatchcase(name, LOCKUP_GROUP):
        lockups += 1
        flop = feeding_flop(single_net(name, "D"))
        if flop is None:
            check.miss(f"lockup latch {name}: D comes from no flop through buffers and inverters")
            rows.append([name, "lockup", cell, pin, gate_net, "no flop at D", 0, 0, ""])
            continue
        flop_cell, flop_pins = instances[flop]
        clock_pin = next((flop_pin for flop_pin, data in library[flop_cell]["pins"].items()
                          if data.get("clock") == "true" and flop_pin in flop_pins), None)
        flop_root, _, flop_inversions, flop_stop = trace(single_net(flop, clock_pin) if clock_pin else None, through_gates=True)
        root, stages, inversions, stop = trace(gate_net, through_gates=True)
        rows.append([name, "lockup", cell, pin, gate_net, root or stop, len(stages), inversions, cell_summary(stages)])
        if flop_root is None:
            check.miss(f"lockup latch {name}: the clock of its flop {flop} reaches {flop_stop}")
        elif root is None:
            check.miss(f"lockup latch {name}: {pin} reaches {stop} after {len(stages)} stages")
        elif root != flop_root:
            check.miss(f"lockup latch {name}: {pin} comes from {root}, its flop {flop} from {flop_root}")
        elif not opens_while_low(inversions - flop_inversions, active_high):
            check.miss(f"lockup latch {name}: open while the clock of its flop {flop} is high")
        else:
            lockups_good += 1
        continue

    rows.append([name, "unknown", cell, pin, gate_net, "", 0, 0, ""])
    check.miss(f"latch {name} ({cell}) is neither a hold latch nor a scan lockup latch")

with (out_dir / "latches.csv").open("w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["latch", "kind", "cell", "gate_pin", "gate_net", "root", "stages", "inversions", "cells"])
    writer.writerows(rows)

holds = sum(group_counts.values())
for group, count in group_counts.items():
    print(f"hold group {group}: {count}")
check.figure("latch_hold", holds)
check.figure("latch_lockup", lockups)
check.figure("latch_other", len(latches) - holds - lockups)
if hold_stages:
    check.figure("latch_hold_stages_min", min(hold_stages))
    check.figure("latch_hold_stages_max", max(hold_stages))
if not holds:
    check.miss(f"no hold latch in {netlist.name}")
for group, count in group_counts.items():
    if not count:
        check.miss(f"no hold latch matches {group}")
if not hold_stages:
    depth = "none"
elif min(hold_stages) == max(hold_stages):
    depth = f"{min(hold_stages)}"
else:
    depth = f"{min(hold_stages)} to {max(hold_stages)}"
check.finish(f"{len(hold_stages)} of {holds} hold latches open while {HOLD_CLOCK} is low, {depth} buffers and inverters "
             f"from {HOLD_CLOCK}; {lockups_good} of {lockups} lockup latches open while their flop's clock is low; {netlist.name}")
