#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import re
import shlex
import subprocess
import sys

STAGES = ["1_floorplan", "2_pins", "3_pdn", "4_place", "5_cts", "6_global", "7_route", "8_finish", "9_eco", "final"]

# the change's stages on the start layout, and the database each one leaves
CHANGE_STAGES = {"c1_edit": "c1_edit.odb", "c2_route": "c2_route.odb", "c3_finish": "final.odb"}

DUMP_FIELDS = {"stage": 3, "inst": 6, "net": 3, "pin": 5, "port": 4, "mterm": 5, "end": 1}

# the kit's Liberty sets default_max_fanout 8, which every net above it must meet
FANOUT_LIMIT = 8

# a short tree whose driver and loads span more than this is taken as a long wire
LONG_WIRE_UM = 400.0

# buffers that repairs and the clock steps put in, by name prefix and the stage that adds them
REPAIR_PREFIXES = {"rebuffer", "fanout", "load_slew", "max_cap", "wire", "input", "output", "buf", "hold", "clkbuf", "clkload"}

# cells that the change's repairs put in, by name prefix
CHANGE_REPAIR_PREFIXES = {"rebuffer", "fanout", "load_slew", "max_cap", "wire", "remap", "hold"}
MACRO_DATA_PINS = {"A_DIN", "A_BM", "A_BIST_DIN", "A_BIST_BM"}
MACRO_CLOCK_PINS = {"A_CLK", "A_BIST_CLK"}
HOLD_ENDPOINT_ORDER = ["macro data and mask", "macro address and control", "register data", "register scan data",
                       "register scan enable", "register reset", "clock gate enable", "output port"]

GROUPS = [
    ("physical", ["fill", "tap and endcap", "antenna diode"]),
    ("synthesized", ["logic", "register", "tie"]),
    ("placement repair", ["slew and capacitance", "fanout", "long wire", "ports", "SRAM pins", "tree stage"]),
    ("setup repair", ["logic rebuilt", "buffers rebuilt"]),
    ("clock", ["tree buffer", "macro clock tap", "reg_clk balance", "clock gate", "lockup latch"]),
    ("scan", ["enable tree"]),
    ("ECO", ["eco change", "spare"]),
    ("change", ["copied cone", "new tie", "new register", "edit repair", "finish repair", "antenna diode",
                "spare", "spare tie"]),
    ("hold", HOLD_ENDPOINT_ORDER),
    ("unclassified", ["unclassified"]),
]


class Unparsed(Exception):
    pass


def fail(message):
    print(f"cell_origins: FAIL ({message})")
    sys.exit(1)


def run_dumps(pnr, dump_dir, tcl, databases, with_nets):
    os.makedirs(dump_dir, exist_ok=True)
    for stage, odb in databases.items():
        if not os.path.isfile(odb):
            fail(f"no stage database {odb}")
        dump = os.path.join(dump_dir, stage + ".dump")
        env = dict(os.environ, CELL_ORIGINS_ODB=odb, CELL_ORIGINS_STAGE=stage, CELL_ORIGINS_DUMP=dump,
                   CELL_ORIGINS_NETS="1" if stage in with_nets else "0")
        log = os.path.join(dump_dir, stage + ".log")
        with open(log, "w") as handle:
            status = subprocess.run(shlex.split(pnr) + [tcl], env=env, stdout=handle, stderr=subprocess.STDOUT).returncode
        if status != 0:
            fail(f"the layout tool exited {status} on {odb}, see {log}")


def read_dump(path):
    records = collections.defaultdict(list)
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if ended or DUMP_FIELDS.get(fields[0]) != len(fields):
                raise Unparsed(f"{path}:{number}: {line.strip()[:80]}")
            if fields[0] == "end":
                ended = True
            else:
                records[fields[0]].append(fields[1:])
    if not ended:
        raise Unparsed(f"{path}: cut short, no end line")
    return records


def plain(name):
    return name.replace("\\", "")


def unit_of(name):
    top = plain(name).split(".")[0]
    return top if top.startswith("u_") else None


def prefix_of(name):
    match = re.match(r"([A-Za-z_]+?)_?\d+$", name)
    if name.startswith("clkbuf_") or name.startswith("clkload"):
        return "clkbuf"
    if name.startswith("scan_enable_tree_"):
        return "scan_enable_tree"
    if name.startswith("scan_lockup_tie_"):
        return "scan_lockup_tie"
    if name.startswith("scan_lockup_"):
        return "scan_lockup"
    if name.startswith("ANTENNA"):
        return "ANTENNA"
    return match.group(1) if match else None


# flat netlist out of synthesis
def read_netlist(path, directions):
    text = open(path).read()
    body = re.search(r"\bmodule\s+\w+\s*\(.*?\);(.*)\bendmodule", text, re.S)
    if not body:
        raise Unparsed(f"{path}: no module")
    cells = {}
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(wire|input|output|inout)\b", statement):
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise Unparsed(f"{path}: {statement[:80]}")
        master, name, ports = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", ports):
            if net:
                pins[pin] = net.lstrip("\\").strip()
        if master not in directions:
            raise Unparsed(f"{path}: master {master} of {name} has no pin directions")
        cells[name.lstrip("\\")] = (master, pins)
    return cells


# each cell out of synthesis goes with the unit whose cells take most of its output,
# else with the unit of most of its inputs
def assign_units(cells, directions):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                drivers[net] = name
            else:
                loads[net].append(name)
    units = {name: unit_of(name) for name in cells}
    split = set()

    def vote(name, neighbours):
        counts = collections.Counter(units[other] for other in neighbours if units.get(other))
        if not counts:
            return None
        ranked = counts.most_common()
        if len(ranked) > 1 and ranked[0][1] == ranked[1][1]:
            split.add(name)
            return min(unit for unit, count in ranked if count == ranked[0][1])
        if len(ranked) > 1:
            split.add(name)
        return ranked[0][0]

    for side in ("loads", "drivers"):
        changed = True
        while changed:
            changed = False
            for name, (master, pins) in cells.items():
                if units[name]:
                    continue
                if side == "loads":
                    neighbours = [load for pin, net in pins.items() if directions[master].get(pin) == "OUTPUT"
                                  for load in loads[net]]
                else:
                    neighbours = [drivers[net] for pin, net in pins.items()
                                  if directions[master].get(pin) != "OUTPUT" and net in drivers]
                unit = vote(name, neighbours)
                if unit:
                    units[name] = unit
                    changed = True
    return units, split


class Layout:
    def __init__(self, final):
        self.dbu = int(final["stage"][0][1])
        self.insts = {}
        for name, master, kind, x, y in final["inst"]:
            self.insts[name] = (master, kind, int(x) / self.dbu, int(y) / self.dbu)
        self.directions = collections.defaultdict(dict)
        self.clock_pins = collections.defaultdict(set)
        for master, pin, direction, signal in final["mterm"]:
            self.directions[master][pin] = direction
            if signal == "CLOCK":
                self.clock_pins[master].add(pin)
        self.pin_net = {}
        self.net_pins = collections.defaultdict(list)
        self.driver = {}
        for net, inst, pin, direction in final["pin"]:
            self.pin_net[(inst, pin)] = net
            self.net_pins[net].append((inst, pin, direction))
            if direction == "OUTPUT":
                self.driver[net] = (inst, pin)
        for net, port, direction in final["port"]:
            self.net_pins[net].append((None, port, direction))
            if direction == "INPUT":
                self.driver[net] = (None, port)

    def output_net(self, inst):
        master = self.insts[inst][0]
        for pin, direction in self.directions[master].items():
            if direction == "OUTPUT" and (inst, pin) in self.pin_net:
                return self.pin_net[(inst, pin)]
        return None

    def input_nets(self, inst):
        master = self.insts[inst][0]
        return [self.pin_net[(inst, pin)] for pin, direction in self.directions[master].items()
                if direction == "INPUT" and (inst, pin) in self.pin_net]

    def loads(self, net):
        return [(inst, pin) for inst, pin, direction in self.net_pins.get(net, [])
                if (inst is None and direction == "OUTPUT") or (inst is not None and direction == "INPUT")]


def is_buffer(layout, inst):
    master = layout.insts[inst][0]
    return re.match(r"sg13g2_(buf|inv|dlygate)", master) is not None


# the spare clusters' masters; a spare is unused while its inputs hang on ties and its output
# drives nothing, and a spare tie while it holds only spares
SPARE_MASTERS = {"sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_inv_2", "sg13g2_mux2_1", "sg13g2_buf_2", "sg13g2_sdfrbpq_1",
                 "sg13g2_tielo", "sg13g2_tiehi"}


def spare_unused(layout, inst):
    loads = layout.loads(layout.output_net(inst)) if layout.output_net(inst) else []
    if "tie" in layout.insts[inst][0]:
        return all(load is not None and plain(load).startswith("spare_") for load, pin in loads)
    if loads:
        return False
    for net in layout.input_nets(inst):
        driver = layout.driver.get(net)
        if driver is None or driver[0] is None or "tie" not in layout.insts[driver[0]][0]:
            return False
    return True


def endpoint_class(layout, inst, pin):
    if inst is None:
        return "output port"
    master, kind = layout.insts[inst][:2]
    base = pin.split("[")[0]
    if kind == "BLOCK":
        if base in MACRO_CLOCK_PINS:
            return None
        return "macro data and mask" if base in MACRO_DATA_PINS else "macro address and control"
    if "lgcp" in master:
        return "clock gate enable" if base in ("GATE", "SCE") else None
    if layout.clock_pins[master] and pin not in layout.clock_pins[master]:
        return {"D": "register data", "SCD": "register scan data", "SCE": "register scan enable",
                "RESET_B": "register reset"}.get(pin, "register data")
    return None


# endpoints that a cell feeds, nearest first, through buffers and logic
def endpoints(layout, inst, limit=64):
    found = []
    seen = {inst}
    frontier = [inst]
    while frontier and not found and len(seen) < limit * 64:
        following = []
        for current in frontier:
            net = layout.output_net(current)
            for load, pin in layout.loads(net) if net else []:
                kind = endpoint_class(layout, load, pin)
                if kind:
                    found.append((kind, load, pin))
                elif load is not None and load not in seen and layout.insts[load][1] != "BLOCK":
                    seen.add(load)
                    following.append(load)
        frontier = following
    return found


# the net that a tree of inserted buffers was grown on, and the loads at its leaves
def tree_root(layout, inst, inserted):
    net = layout.input_nets(inst)[0]
    while True:
        driver = layout.driver.get(net)
        if driver is None or driver[0] is None or driver[0] not in inserted or not is_buffer(layout, driver[0]):
            return net
        net = layout.input_nets(driver[0])[0]


def tree_leaves(layout, net, inserted):
    leaves = []
    buffers = 0
    stack = [net]
    while stack:
        for load, pin in layout.loads(stack.pop()):
            if load is not None and load in inserted and is_buffer(layout, load):
                buffers += 1
                following = layout.output_net(load)
                if following:
                    stack.append(following)
            else:
                leaves.append((load, pin))
    return leaves, buffers


def span_um(layout, net, leaves):
    points = []
    driver = layout.driver.get(net)
    for inst in [driver[0] if driver else None] + [load for load, pin in leaves]:
        if inst is not None:
            points.append(layout.insts[inst][2:4])
    if len(points) < 2:
        return 0.0
    xs, ys = zip(*points)
    return max(xs) - min(xs) + max(ys) - min(ys)


# a stage of the macro clock taps reaches a macro clock pin through the taps behind it
def feeds_macro_clock(layout, inst):
    stack = [inst]
    while stack:
        net = layout.output_net(stack.pop())
        for load, pin in layout.loads(net) if net else []:
            if load is None:
                continue
            if pin.split("[")[0] in MACRO_CLOCK_PINS:
                return True
            if prefix_of(load) == "buf":
                stack.append(load)
    return False


def is_fill(master, kind):
    return master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap") or kind == "CORE_SPACER"


def read_list(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]


# the unit of the nearest load that names one, through the change's unnamed cells
def unit_downstream(layout, name, limit=256):
    seen = {name}
    frontier = [name]
    while frontier and len(seen) < limit:
        following = []
        for current in frontier:
            net = layout.output_net(current)
            for load, pin in layout.loads(net) if net else []:
                if load is None or load in seen:
                    continue
                if unit_of(load):
                    return unit_of(load)
                seen.add(load)
                following.append(load)
        frontier = following
    return ""


def change_class(layout, name, stage):
    master, kind = layout.insts[name][:2]
    base = plain(name)
    prefix = prefix_of(name)
    if kind == "CORE_ANTENNACELL" or "antenna" in master:
        return "antenna diode", ""
    # a tie that the edit makes for a tied pin of a new cell when no tie near it has room
    if re.fullmatch(r"eco_tie_\d+", base) and "tie" in master:
        return "new tie", ""
    if base.startswith("eco_"):
        return "copied cone", ""
    if base.startswith("u_counters.write_armed[") and layout.clock_pins[master]:
        return "new register", ""
    if base.startswith("spare_tie_") and "tie" in master:
        return "spare tie", "unused" if spare_unused(layout, name) else "in use"
    if base.startswith("spare_") and master in SPARE_MASTERS:
        return "spare", "unused" if spare_unused(layout, name) else "in use"
    # repair gives a load of a shared tie a tie of its own, named after that load
    tied = re.fullmatch(r"(.+)_\d+", name)
    if "tie" in master and tied and tied.group(1) in layout.insts and stage in ("c1_edit", "c3_finish"):
        return ("edit repair" if stage == "c1_edit" else "finish repair"), "tie copy"
    if prefix in CHANGE_REPAIR_PREFIXES and stage == "c1_edit":
        return "edit repair", prefix
    if prefix in CHANGE_REPAIR_PREFIXES and stage == "c3_finish":
        return "finish repair", prefix
    return None, f"prefix {prefix} at {stage}"


# the final layout's cells: start cells that the change kept, with their class in the start,
# and the change's own; a start cell gone without being listed as removed, or a listed cell
# missing, is a broken record of the change
def apply_change(start_rows, stages, layout, added, removed):
    first_stage = {}
    for stage in CHANGE_STAGES:
        for name, *rest in stages[stage]["inst"]:
            first_stage.setdefault(name, stage)
    start = {row[0]: row for row in start_rows if row[4] != "fill"}
    added_set = set(added)
    removed_set = set(removed)
    problems = []
    unlisted = []
    rows = []
    gone = []
    for name, row in start.items():
        if name not in layout.insts:
            if name in removed_set:
                gone.append(row)
            else:
                problems.append(f"start cell {name} is gone but not listed as removed")
            continue
        if name in removed_set or name in added_set:
            problems.append(f"start cell {name} is still in the layout but listed as removed or added")
        master, kind, x, y = layout.insts[name]
        if master != row[1]:
            problems.append(f"start cell {name} is {master} now, {row[1]} in the start")
        rows.append(row[:7] + (f"{x:.2f}", f"{y:.2f}"))
    for name in sorted(removed_set - set(start)):
        problems.append(f"{name} is listed as removed but is no placed cell of the start")
    for name in sorted(added_set - set(layout.insts)):
        problems.append(f"{name} is listed as added but is not in the layout")

    for name, (master, kind, x, y) in sorted(layout.insts.items()):
        if kind == "BLOCK" or name in start:
            continue
        stage = first_stage[name]
        unit = ""
        if is_fill(master, kind) and name not in added_set:
            group, label, detail = "physical", "fill", ""
        elif name in added_set or (kind == "CORE_ANTENNACELL" and stage == "c2_route"):
            label, detail = change_class(layout, name, stage)
            group = "change" if label else "unclassified"
            if not label:
                label = "unclassified"
            elif label == "new register":
                unit = unit_of(name) or ""
            elif not label.startswith("spare"):
                unit = unit_downstream(layout, name)
            # the router's antenna diodes of the route stage are not in the change's list
            if name not in added_set:
                unlisted.append(f"{name} ({label}, {stage})")
        else:
            group, label = "unclassified", "unclassified"
            detail = "not a start cell and not listed as added"
        rows.append((name, master, stage, group, label, unit, detail, f"{x:.2f}", f"{y:.2f}"))
    return rows, gone, problems, unlisted


def classify_start(stages, stage_names, layout, synth):
    first_stage = {}
    for stage in stage_names:
        for name, *rest in stages[stage]["inst"]:
            first_stage.setdefault(name, stage)
    synth_names = {plain(name): name for name in synth}
    units, split = assign_units(synth, layout.directions)

    # cells that some step put in rather than synthesis
    inserted = {name for name in layout.insts if plain(name) not in synth_names}

    # trees of placement repair buffers by the net they were grown on
    trees = {}
    for name in layout.insts:
        if name in inserted and prefix_of(name) == "rebuffer" and first_stage[name] == "4_place":
            root = tree_root(layout, name, inserted)
            if root not in trees:
                leaves, buffers = tree_leaves(layout, root, inserted)
                trees[root] = (leaves, buffers, span_um(layout, root, leaves))
            trees.setdefault(("members", root), []).append(name)

    def tree_reason(name):
        root = tree_root(layout, name, inserted)
        leaves, buffers, span = trees[root]
        if len(leaves) > FANOUT_LIMIT:
            return "fanout", root
        if any(load is not None and layout.insts[load][1] == "BLOCK" for load, pin in leaves):
            return "SRAM pins", root
        if span > LONG_WIRE_UM:
            return "long wire", root
        return "slew and capacitance", root

    rows = []
    hold_targets = {}
    for name, (master, kind, x, y) in sorted(layout.insts.items()):
        stage = first_stage[name]
        prefix = prefix_of(name)
        unit = ""
        detail = ""
        if kind == "BLOCK":
            continue
        if is_fill(master, kind):
            group, label = "physical", "fill"
        elif kind in ("CORE_WELLTAP", "ENDCAP", "CORE_TIEHIGH_ENDCAP") or "tap" in master:
            group, label = "physical", "tap and endcap"
        elif kind == "CORE_ANTENNACELL" or "antenna" in master:
            group, label = "physical", "antenna diode"
        elif plain(name).startswith("eco_"):
            group, label = "ECO", "eco change"
            loads = layout.loads(layout.output_net(name)) if layout.output_net(name) else []
            if loads and loads[0][0]:
                unit = unit_of(loads[0][0]) or ""
        elif plain(name).startswith("spare_") and master in SPARE_MASTERS:
            group, label = "ECO", "spare"
            detail = "unused" if spare_unused(layout, name) else "in use"
        elif plain(name) in synth_names:
            synth_master = synth[synth_names[plain(name)]][0]
            unit = units.get(synth_names[plain(name)]) or ""
            if "lgcp" in synth_master:
                group, label = "clock", "clock gate"
            elif layout.clock_pins.get(synth_master) or layout.clock_pins.get(master):
                group, label = "synthesized", "register"
            elif "tie" in synth_master:
                group, label = "synthesized", "tie"
            elif unit:
                group, label = "synthesized", "logic"
            else:
                group, label = "unclassified", "unclassified"
                detail = "no unit"
        elif "tie" in master and (stage == "1_floorplan" or prefix in ("scan_lockup_tie", "tie_high", "tie_low")):
            group, label = "synthesized", "tie"
            feeds = [endpoint_class(layout, load, pin) or layout.insts[load][0] if load else "port"
                     for load, pin in layout.loads(layout.output_net(name))]
            loads = layout.loads(layout.output_net(name))
            detail = ",".join(sorted({(pin.split("[")[0] if load and layout.insts[load][1] == "BLOCK" else str(feed))
                                      for (load, pin), feed in zip(loads, feeds)}))
            if loads and loads[0][0]:
                unit = unit_of(loads[0][0]) or ""
        elif prefix == "scan_lockup" and stage == "4_place":
            group, label = "clock", "lockup latch"
        elif prefix == "scan_enable_tree" and stage == "4_place":
            group, label = "scan", "enable tree"
            detail = master
        elif prefix == "clkbuf" and stage == "5_cts":
            group, label = "clock", "tree buffer"
        elif prefix == "buf" and stage == "5_cts":
            group = "clock"
            label = "macro clock tap" if feeds_macro_clock(layout, name) else "reg_clk balance"
        elif prefix == "rebuffer" and stage == "4_place":
            group = "placement repair"
            label, root = tree_reason(name)
            detail = root
        elif prefix in ("fanout", "load_slew", "max_cap", "wire") and stage in ("4_place", "6_global", "9_eco"):
            group = "placement repair"
            label = {"fanout": "fanout", "wire": "long wire"}.get(prefix, "slew and capacitance")
            detail = tree_root(layout, name, inserted)
        elif prefix in ("fanout", "load_slew") and stage == "5_cts":
            group, label = "placement repair", "tree stage"
            detail = prefix
        elif prefix in ("input", "output") and stage == "5_cts":
            group, label = "placement repair", "ports"
        elif prefix == "remap" and stage == "5_cts":
            group, label = "setup repair", "logic rebuilt"
        elif prefix == "rebuffer" and stage in ("5_cts", "6_global", "9_eco"):
            group, label = "setup repair", "buffers rebuilt"
        elif prefix == "hold" and stage in ("5_cts", "6_global", "9_eco"):
            group = "hold"
            found = endpoints(layout, name)
            kinds = sorted({kind for kind, load, pin in found}, key=HOLD_ENDPOINT_ORDER.index)
            if kinds:
                label = kinds[0]
                load, pin = next((load, pin) for kind, load, pin in found if kind == label)
                detail = f"{load or 'port'}/{pin}"
                hold_targets[name] = (load, pin)
                if len(kinds) > 1:
                    detail += " (also " + ", ".join(kinds[1:]) + ")"
                unit = unit_of(load) if load else ""
            else:
                group, label = "unclassified", "unclassified"
                detail = "hold buffer reaches no endpoint"
        else:
            group, label = "unclassified", "unclassified"
            detail = f"prefix {prefix} at {stage}"
        rows.append((name, master, stage, group, label, unit or "", detail, f"{x:.2f}", f"{y:.2f}"))

    return rows, hold_targets, trees, inserted, split


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", default="build/flow", help="the flow's stage databases (the start's, with --change)")
    parser.add_argument("--netlist", default="build/synth/cording_scc.v", help="the netlist that the flow placed")
    parser.add_argument("--change", help="count the layout of the change in this folder, from its stage databases "
                                         "and its lists of added and removed cells, on the start in --flow")
    parser.add_argument("--final", help="with --change, take this database as the change's final layout: a "
                                        "metal-only change on it, whose cells are the change's, with spares wired")
    parser.add_argument("--out", default="build/cell_origins")
    parser.add_argument("--dumps", help="read these stage dumps instead of dumping the stage databases")
    parser.add_argument("--last-stage", default="final", choices=STAGES,
                        help="take the layout of this stage, and the stages before it, instead of the final one")
    args = parser.parse_args()
    if args.change and args.last_stage != "final":
        fail("a change starts from the final layout, so --last-stage does not apply")
    if args.final and not args.change:
        fail("--final names the final layout of a change, so it needs --change")
    stage_names = STAGES[:STAGES.index(args.last_stage) + 1]
    change_names = list(CHANGE_STAGES) if args.change else []

    dump_dir = args.dumps
    if not dump_dir:
        pnr = os.environ.get("CELL_ORIGINS_PNR", "")
        if not pnr:
            fail("no layout tool: CELL_ORIGINS_PNR is empty")
        dump_dir = os.path.join(args.out, "dumps")
        databases = {stage: os.path.join(args.flow, stage + ".odb") for stage in stage_names}
        for stage in change_names:
            databases[stage] = os.path.join(args.change, CHANGE_STAGES[stage])
        if args.final:
            databases[change_names[-1]] = args.final
        run_dumps(pnr, dump_dir, os.path.join(os.path.dirname(os.path.abspath(__file__)), "cell_origins.tcl"),
                  databases, {args.last_stage} | set(change_names[-1:]))

    # stage dumps, the synthesized netlist and the change's lists
    try:
        stages = {stage: read_dump(os.path.join(dump_dir, stage + ".dump")) for stage in stage_names + change_names}
        layout = Layout(stages[args.last_stage])
        synth = read_netlist(args.netlist, layout.directions)
        if args.change:
            final_layout = Layout(stages[change_names[-1]])
            added = read_list(os.path.join(args.change, "c3_added.txt"))
            removed = read_list(os.path.join(args.change, "c1_removed.txt"))
    except (Unparsed, OSError) as error:
        fail(f"unparsed input: {error}")

    start_rows, hold_targets, trees, inserted, split = classify_start(stages, stage_names, layout, synth)
    rows = start_rows
    gone = []
    problems = []
    unlisted = []
    if args.change:
        rows, gone, problems, unlisted = apply_change(start_rows, stages, final_layout, added, removed)

    # cell list and summary
    os.makedirs(args.out, exist_ok=True)
    header = ["instance", "master", "first_stage", "group", "class", "unit", "detail", "x_um", "y_um"]
    with open(os.path.join(args.out, "cell_origins.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)
    if args.change:
        with open(os.path.join(args.out, "removed.csv"), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(header)
            writer.writerows(gone)

    counts = collections.Counter((row[3], row[4]) for row in rows)
    by_stage = collections.Counter((row[3], row[4], row[2]) for row in rows)
    lines = []
    fill = counts.get(("physical", "fill"), 0)
    placed = len(rows) - fill
    if args.change:
        start_counts = collections.Counter((row[3], row[4]) for row in start_rows)
        gone_counts = collections.Counter((row[3], row[4]) for row in gone)
        start_placed = len(start_rows) - start_counts.get(("physical", "fill"), 0)
        added_counts = collections.Counter(row[4] for row in rows if row[3] == "change")
        added_total = sum(added_counts.values())
        final_name = f"the final layout {args.final}, a metal-only change on it" if args.final else "the final layout"
        lines.append(f"change layout (stages c1_edit, c2_route and c3_finish, {final_name}, of {args.change}, "
                     f"on the start in {args.dumps or args.flow}): {len(rows)} cells besides the macros, {fill} of "
                     f"them fill and {placed} placed standard cells (antenna diodes and taps included)")
        lines.append(f"  {start_placed} placed cells of the start, less {len(gone)} removed: "
                     f"{start_placed - len(gone)} kept")
        lines.append(f"  {added_total} added by the change: "
                     + ", ".join(f"{label} {added_counts[label]}" for label in dict(GROUPS)["change"]
                                 if added_counts[label]))
        lines.append(f"  {start_placed} - {len(gone)} + {added_total} = {start_placed - len(gone) + added_total}, "
                     f"{'equal to' if start_placed - len(gone) + added_total == placed else 'NOT equal to'} "
                     f"the {placed} placed cells")
        lines.append("")
        lines.append(f"{'group':18} {'class':28} {'start':>7} {'removed':>7} {'added':>7} {'cells':>7}  first stage")
    else:
        lines.append(f"{args.last_stage} layout: {len(rows)} cells besides the macros, {fill} of them fill and "
                     f"{placed} placed standard cells (antenna diodes and taps included)")
        lines.append("")
        lines.append(f"{'group':18} {'class':28} {'cells':>7}  first stage")
    for group, labels in GROUPS:
        if group == "change" and not args.change:
            continue
        totals = collections.Counter()
        for label in labels:
            count = counts.get((group, label), 0)
            totals["cells"] += count
            stages_seen = ", ".join(f"{stage} {by_stage[(group, label, stage)]}" for stage in STAGES + change_names
                                    if by_stage.get((group, label, stage)))
            if args.change:
                start_count = start_counts.get((group, label), 0)
                # the change takes the fill out and fills again after routing
                removed_count = start_count if label == "fill" else gone_counts.get((group, label), 0)
                added_count = count - start_count + removed_count
                totals.update(start=start_count, removed=removed_count, added=added_count)
                lines.append(f"{group:18} {label:28} {start_count:7d} {removed_count:7d} {added_count:7d} {count:7d}  "
                             f"{stages_seen}")
            else:
                lines.append(f"{group:18} {label:28} {count:7d}  {stages_seen}")
        if args.change:
            lines.append(f"{group:18} {'total':28} {totals['start']:7d} {totals['removed']:7d} {totals['added']:7d} "
                         f"{totals['cells']:7d}")
        else:
            lines.append(f"{group:18} {'total':28} {totals['cells']:7d}")
    unknown = {key for key in counts if key not in {(group, label) for group, labels in GROUPS for label in labels}}
    for group, label in sorted(unknown):
        lines.append(f"{group:18} {label:28} {counts[(group, label)]:7d}  (no row in the table)")

    if args.change:
        lines.append("")
        lines.append("change cells by class and unit")
        for (label, unit), count in sorted(collections.Counter((row[4], row[5]) for row in rows
                                                               if row[3] == "change").items()):
            lines.append(f"  {label:16} {unit or '-':14} {count:6d}")
        lines.append("repair cells of the change by stage and prefix")
        repairs = collections.Counter((row[2], row[6]) for row in rows if row[4] in ("edit repair", "finish repair"))
        for (stage, prefix), count in sorted(repairs.items()):
            lines.append(f"  {stage:10} {prefix:14} {count:6d}")
        lines.append(f"change cells missing from c3_added.txt: {len(unlisted)}" +
                     (" (" + ", ".join(unlisted[:10]) + ")" if unlisted else ""))
        lines.append("removed start cells by master")
        for master, count in collections.Counter(row[1] for row in gone).most_common(8):
            lines.append(f"  {master:22} {count:6d}")

    lines.append("")
    lines.append("synthesized logic by unit")
    unit_counts = collections.Counter(row[5] for row in rows if row[3] == "synthesized" and row[4] == "logic")
    register_counts = collections.Counter(row[5] for row in rows if row[3] == "synthesized" and row[4] == "register")
    for unit in sorted(set(unit_counts) | set(register_counts)):
        lines.append(f"  {unit:14} logic {unit_counts[unit]:6d}  registers {register_counts[unit]:5d}")
    lines.append(f"  cells whose loads or inputs lie in more than one unit, given to the majority: {len(split)}")

    lines.append("")
    placed_names = {plain(inst) for inst in (final_layout if args.change else layout).insts}
    missing = collections.Counter(synth[name][0] for name in synth if plain(name) not in placed_names)
    lines.append(f"synthesis: {len(synth)} cells, of which {sum(missing.values())} are gone from the layout: "
                 + ", ".join(f"{master} {count}" for master, count in missing.most_common(8)))

    # trees as the start's flow grew them
    lines.append("")
    lines.append("placement repair trees with most buffers (class, net, buffers, loads, span um)")
    repair_nets = collections.Counter((row[4], row[6]) for row in rows if row[3] == "placement repair"
                                      and row[4] not in ("tree stage", "ports"))
    for (label, net), count in repair_nets.most_common(20):
        leaves, buffers, span = trees.get(net) or (tree_leaves(layout, net, inserted) + (0.0,))
        lines.append(f"  {label:22} {net:48} {count:5d} {len(leaves):6d} {span_um(layout, net, leaves):8.0f}")
    tree_sizes = collections.Counter()
    for (label, net), count in repair_nets.items():
        if label == "fanout" and net in trees:
            loads = len(trees[net][0])
            tree_sizes["9-16" if loads <= 16 else "17-64" if loads <= 64 else "65-256" if loads <= 256 else ">256"] += count
    lines.append("  fanout buffers by loads of their tree: "
                 + ", ".join(f"{size} {tree_sizes[size]}" for size in ("9-16", "17-64", "65-256", ">256")))

    lines.append("")
    lines.append("tie cells by the pins they hold")
    for detail, count in collections.Counter(row[6] for row in rows if row[4] == "tie").most_common(8):
        lines.append(f"  {detail:40} {count:6d}")

    lines.append("")
    spare_use = collections.Counter(row[6] for row in rows if row[4] == "spare")
    lines.append(f"spare cells: {spare_use['unused']} unused, {spare_use['in use']} in use")

    lines.append("")
    lines.append("hold cells by master")
    for master, count in collections.Counter(row[1] for row in rows if row[3] == "hold").most_common():
        lines.append(f"  {master:22} {count:6d}")
    hold_macros = collections.Counter()
    hold_pins = collections.Counter()
    for row in rows:
        if row[3] == "hold" and row[4].startswith("macro"):
            load, pin = hold_targets[row[0]]
            hold_macros[(plain(load), row[4])] += 1
            hold_pins[pin.split("[")[0]] += 1
    lines.append("")
    lines.append("hold buffers at macro pins, by pin")
    for pin, count in hold_pins.most_common():
        lines.append(f"  {pin:14} {count:6d}")
    lines.append("hold buffers by macro")
    for macro in sorted({macro for macro, label in hold_macros}):
        lines.append(f"  {macro:20} data and mask {hold_macros[(macro, 'macro data and mask')]:5d}"
                     f"  address and control {hold_macros[(macro, 'macro address and control')]:5d}")

    unclassified = counts.get(("unclassified", "unclassified"), 0) + \
        sum(1 for row in gone if row[3] == "unclassified")
    lines.append("")
    for row in [row for row in rows + gone if row[3] == "unclassified"][:20]:
        lines.append(f"unclassified: {row[0]} {row[1]} {row[2]} {row[6]}")
    for problem in problems[:20]:
        lines.append(f"change record: {problem}")
    summary = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write(summary)
    print(summary, end="")
    if problems:
        fail(f"{len(problems)} cells disagree with the change's lists in {args.change}")
    if unclassified or unknown:
        fail(f"{unclassified} cells unclassified, see {os.path.join(args.out, 'cell_origins.csv')}")
    print(f"cell_origins: PASS ({placed} placed cells, every one classified)")


if __name__ == "__main__":
    main()
