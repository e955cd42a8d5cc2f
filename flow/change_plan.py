#!/usr/bin/env python3
"""Plan of a functional change on a finished layout.

Compares the fan-in cones of every register, latch, clock gate, macro and output port
between the netlist that the layout was built from and the netlist of the changed RTL,
both from the same synthesis script. A cone is named by its structure down to the
registers, ports and constants that feed it, with drive strengths left out. Each sink
whose cone differs gets the new cone: a gate whose cone the old netlist also has, and
that the layout still holds, is reused; the rest is copied in as new cells and nets,
named with the prefix eco_. Registers that only the new netlist has are added.

Writes plan.tsv, applied in order by the change stage, and summary.txt.
"""

import argparse
import hashlib
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"change_plan: FAIL {message}")
    sys.exit(1)


# Liberty: pin directions and which cells hold state
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for m in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = m.group(1)
            start = m.end()
            depth = 1
            i = start
            while depth and i < len(text):
                c = text[i]
                if c == '{':
                    depth += 1
                elif c == '}':
                    depth -= 1
                i += 1
            body = text[start:i]
            pins = {}
            for pm in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                seg = body[pm.end():pm.end() + 4000]
                dm = re.search(r'direction\s*:\s*"?(\w+)"?', seg)
                if dm:
                    pins[pm.group(2)] = dm.group(1)
            state = bool(re.search(r'\b(ff|latch|statetable|clock_gating_integrated_cell)\s*[\(:]', body))
            cells[name] = {"pins": pins, "state": state}
    return cells


TOKEN = re.compile(r"""
    (?P<ws>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<esc>\\\S+)
  | (?P<const>\d+'[bhdBHD][0-9a-fA-FxXzZ_]+)
  | (?P<id>[A-Za-z_][\w$]*)
  | (?P<num>\d+)
  | (?P<p>[()\[\]{};,.:=])
""", re.S | re.X)


def tokens(text):
    pos = 0
    n = len(text)
    out = []
    while pos < n:
        m = TOKEN.match(text, pos)
        if not m:
            fail(f"unparsed text at offset {pos}: {text[pos:pos + 40]!r}")
        pos = m.end()
        kind = m.lastgroup
        if kind in ("ws", "comment"):
            continue
        value = m.group(kind)
        if kind == "esc":
            value = value[1:]
            kind = "id"
        out.append((kind, value))
    return out


class Netlist:
    """One flat module: ports, bus widths, instances with pin-to-net maps."""

    def __init__(self, path, cells):
        self.path = path
        self.widths = {}
        self.ports = {}
        self.insts = {}
        self.aliases = {}
        toks = tokens(open(path).read())
        self.toks = toks
        self.i = 0
        self.cells = cells
        self.parse()

    def peek(self, k=0):
        return self.toks[self.i + k] if self.i + k < len(self.toks) else (None, None)

    def take(self, value=None):
        tok = self.toks[self.i]
        if value is not None and tok[1] != value:
            fail(f"{self.path}: expected {value!r}, found {tok[1]!r}")
        self.i += 1
        return tok

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def parse(self):
        self.take("module")
        self.take()
        self.skip_statement()
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                return
            if value in ("input", "output", "inout", "wire", "reg", "tri"):
                self.declaration()
            elif value == "assign":
                self.assignment()
            elif kind == "id":
                self.instance()
            else:
                fail(f"{self.path}: unexpected {value!r}")

    def declaration(self):
        kind = self.take()[1]
        msb = lsb = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
        while True:
            name = self.take()[1]
            if msb is not None:
                self.widths[name] = (msb, lsb)
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
            sep = self.take()[1]
            if sep == ";":
                return
            if sep != ",":
                fail(f"{self.path}: bad declaration near {name}")

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{k}]" for k in range(msb, lsb + step, step)]
        return [name]

    def expression(self):
        """A connection: a list of bit nets, MSB first; constants as '0'/'1'."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                sep = self.take()[1]
                if sep == "}":
                    return bits
                if sep != ",":
                    fail(f"{self.path}: bad concatenation")
        if kind == "const":
            self.take()
            width, rest = value.split("'")
            base = {"b": 2, "h": 16, "d": 10}[rest[0].lower()]
            digits = rest[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                return ["x"] * int(width)
            v = int(digits, base)
            return [str((v >> k) & 1) for k in range(int(width) - 1, -1, -1)]
        if kind == "id":
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                hi = int(self.take()[1])
                if self.peek()[1] == ":":
                    self.take(":")
                    lo = int(self.take()[1])
                    self.take("]")
                    step = -1 if hi >= lo else 1
                    return [f"{value}[{k}]" for k in range(hi, lo + step, step)]
                self.take("]")
                return [f"{value}[{hi}]"]
            return self.bits(value)
        if value == ")":
            return []
        fail(f"{self.path}: bad connection {value!r}")

    def assignment(self):
        self.take("assign")
        lhs = self.expression()
        self.take("=")
        rhs = self.expression()
        self.take(";")
        if len(lhs) != len(rhs):
            fail(f"{self.path}: assign of unequal widths")
        for a, b in zip(lhs, rhs):
            self.aliases[a] = b

    def instance(self):
        master = self.take()[1]
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = self.expression()
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            elif bits:
                for k, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - k}]"] = bit
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.insts[name] = (master, pins)


def canonical(nl, net):
    while net in nl.aliases:
        net = nl.aliases[net]
    return net


def pin_direction(cells, master, pin):
    cell = cells.get(master)
    if cell is None:
        fail(f"no Liberty cell {master}")
    base = re.sub(r"\[\d+\]$", "", pin)
    d = cell["pins"].get(pin) or cell["pins"].get(base)
    if d is None:
        fail(f"no pin {pin} on {master}")
    return d


def is_state(cells, master):
    return cells[master]["state"] or master.startswith("RM_")


def strength_free(master):
    return re.sub(r"_\d+$", "", master)


class Cones:
    """Structural names of every net's fan-in cone, cut at state, ports and constants."""

    def __init__(self, nl, cells):
        self.nl = nl
        self.cells = cells
        self.driver = {}
        for name, (master, pins) in nl.insts.items():
            for pin, net in pins.items():
                if pin_direction(cells, master, pin) == "output":
                    net = canonical(nl, net)
                    if net in self.driver:
                        fail(f"{nl.path}: net {net} has several drivers")
                    self.driver[net] = (name, pin)
        self.memo = {}

    def source(self, net):
        """What a cut net is: ('const', v), ('port', name), ('state', inst, pin) or None."""
        net = canonical(self.nl, net)
        if net in ("0", "1"):
            return ("const", net)
        if net == "x":
            return ("const", "0")
        drv = self.driver.get(net)
        if drv is None:
            base = re.sub(r"\[\d+\]$", "", net)
            if self.nl.ports.get(base) == "input":
                return ("port", net)
            return ("undriven", net)
        master = self.nl.insts[drv[0]][0]
        if master.startswith("sg13g2_tiehi"):
            return ("const", "1")
        if master.startswith("sg13g2_tielo"):
            return ("const", "0")
        if is_state(self.cells, master):
            return ("state", drv[0], drv[1])
        return None

    def sig(self, net):
        net = canonical(self.nl, net)
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            src = self.source(top)
            if src is not None:
                self.memo[top] = "|".join(src)
                stack.pop()
                continue
            inst, outpin = self.driver[top]
            master, pins = self.nl.insts[inst]
            inputs = sorted((p, canonical(self.nl, n)) for p, n in pins.items()
                            if pin_direction(self.cells, master, p) == "input")
            pending = [n for _, n in inputs if n not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            text = strength_free(master) + "/" + outpin + "(" + ",".join(
                f"{p}={self.memo[n]}" for p, n in inputs) + ")"
            self.memo[top] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]


def sinks(nl, cells):
    """Every input pin of a state cell or macro, and every output port bit."""
    out = {}
    for name, (master, pins) in nl.insts.items():
        if not is_state(cells, master):
            continue
        for pin, net in pins.items():
            if pin_direction(cells, master, pin) == "input":
                out[(name, pin)] = net
    for port, kind in nl.ports.items():
        if kind == "output":
            for bit in nl.bits(port):
                out[("port", bit)] = bit
    return out


def vname(net):
    return "\\" + net + " "


def cone_parts(nl, cn, cells, nets):
    """The gates and the sources (net to source) of the cones of these nets, in the order of a
    depth-first walk from each net in turn."""
    gates = {}
    sources = {}
    seen = set()
    for start in nets:
        stack = [canonical(nl, start)]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            src = cn.source(net)
            if src is not None:
                sources[net] = src
                continue
            inst, _ = cn.driver[net]
            gates[inst] = True
            master, pins = nl.insts[inst]
            for p, n in pins.items():
                if pin_direction(cells, master, p) == "input":
                    stack.append(canonical(nl, n))
    return gates, sources


def write_cones(path, nl, parts, keys, sinks_of, inputs):
    """One combinational module: every listed sink's cone, cut at its sources."""
    gates, used_sources = parts
    with open(path, "w") as f:
        f.write("// generated by flow/change_plan.py: fan-in cones of the sinks that differ in structure\n")
        ports = [f"i{j}" for j in range(len(inputs))] + [f"o{k}" for k in range(len(keys))]
        f.write("module cones(" + ", ".join(ports) + ");\n")
        for j in range(len(inputs)):
            f.write(f"  input i{j};\n")
        for k in range(len(keys)):
            f.write(f"  output o{k};\n")
        nets = set()
        for inst in gates:
            nets.update(canonical(nl, n) for n in nl.insts[inst][1].values())
        nets.update(used_sources)
        for net in sorted(nets):
            if net not in ("0", "1", "x"):
                f.write(f"  wire {vname(net)};\n")
        for net, src in sorted(used_sources.items()):
            if src[0] == "const":
                f.write(f"  assign {vname(net)} = 1'b{src[1]};\n")
            else:
                f.write(f"  assign {vname(net)} = i{inputs[src]};\n")
        for inst in sorted(gates):
            master, pins = nl.insts[inst]
            conns = []
            for p, n in sorted(pins.items()):
                n = canonical(nl, n)
                if n in ("0", "1"):
                    conns.append(f".{p}(1'b{n})")
                elif n == "x":
                    conns.append(f".{p}(1'b0)")
                else:
                    conns.append(f".{p}({vname(n)})")
            f.write(f"  {master} {vname(inst)} (" + ", ".join(conns) + ");\n")
        for k, key in enumerate(keys):
            f.write(f"  assign o{k} = {vname(canonical(nl, sinks_of[key]))};\n")
        f.write("endmodule\n")


def eco_name(name):
    """A name for a copied cell or net: the prefix, and no bus brackets."""
    return "eco_" + re.sub(r"[\[\]]", "_", name)


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--old", required=True, help="netlist the layout was built from")
    ap.add_argument("--new", required=True, help="netlist of the changed RTL")
    ap.add_argument("--layout", required=True, help="the layout's netlist")
    ap.add_argument("--lib", nargs="+", required=True)
    ap.add_argument("--out", required=True)
    ap.add_argument("--reuse", action="store_true",
                    help="take a start gate whose cone is the same in place of a copy; off by default, since a start "
                    "gate is kept at its size and place, and its net, already loaded, then drives the copies too")
    ap.add_argument("--differ", help="sinks (one index a line) whose cones the equivalence checker found to differ;"
                    " without it, the cones of the sinks that differ in structure are written for it")
    args = ap.parse_args()

    cells = read_liberty(args.lib)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    lay = Netlist(args.layout, cells)
    old_cones = Cones(old, cells)
    new_cones = Cones(new, cells)
    lay_cones = Cones(lay, cells)

    old_sinks = sinks(old, cells)
    new_sinks = sinks(new, cells)
    changed = []
    added_regs = sorted({inst for (inst, pin) in new_sinks if inst != "port" and inst not in old.insts})
    removed_regs = sorted({inst for (inst, pin) in old_sinks if inst != "port" and inst not in new.insts})
    if removed_regs:
        fail(f"{len(removed_regs)} state cells of the old netlist are gone from the new one, "
             f"such as {removed_regs[0]}; the change stage adds cells and rewires inputs only")
    for key, net in sorted(new_sinks.items()):
        if key[0] in added_regs:
            continue
        if key not in old_sinks:
            fail(f"sink {key[0]}/{key[1]} is new on an old cell")
        if key[0] != "port" and strength_free(old.insts[key[0]][0]) != strength_free(new.insts[key[0]][0]):
            fail(f"{key[0]} changed kind from {old.insts[key[0]][0]} to {new.insts[key[0]][0]}")
        if new_cones.sig(net) != old_cones.sig(old_sinks[key]):
            changed.append(key)

    # the checker decides which of the cones that differ in structure differ in function
    if args.differ is None:
        old_parts = cone_parts(old, old_cones, cells, [old_sinks[key] for key in changed])
        new_parts = cone_parts(new, new_cones, cells, [new_sinks[key] for key in changed])
        inputs = {}
        for _, sources in (old_parts, new_parts):
            for src in sources.values():
                if src[0] != "const":
                    inputs.setdefault(src, len(inputs))
        write_cones(f"{args.out}/old_cones.v", old, old_parts, changed, old_sinks, inputs)
        write_cones(f"{args.out}/new_cones.v", new, new_parts, changed, new_sinks, inputs)
        with open(f"{args.out}/cones.tsv", "w") as f:
            f.write("# generated by flow/change_plan.py: output o<k> of the cone modules is sink k\n")
            for k, key in enumerate(changed):
                f.write(f"o{k}\t{key[0]}\t{key[1]}\n")
        print(f"change_plan: {len(changed)} sinks differ in structure, from {len(inputs)} sources; "
              f"cones written for the equivalence checker")
        return
    index = {f"o{k}": key for k, key in enumerate(changed)}
    differ = []
    for line in open(args.differ):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if line not in index:
            fail(f"{args.differ}: {line} is no cone output of this plan")
        differ.append(index[line])
    structural = len(changed)
    changed = sorted(set(differ))

    # gates of the old netlist by cone name, where the layout still has them with the same
    # output net driving the same cone
    reusable = {}
    for net, (inst, pin) in old_cones.driver.items():
        master = old.insts[inst][0]
        if is_state(cells, master) or master.startswith("sg13g2_tie"):
            continue
        if inst not in lay.insts:
            continue
        lay_net = lay.insts[inst][1].get(pin)
        if lay_net is None:
            continue
        reusable.setdefault(old_cones.sig(net), (inst, pin, canonical(lay, lay_net)))

    plan = []
    new_nets = {}
    new_gates = []
    reused = set()
    layout_nets = set()
    for name, (master, pins) in lay.insts.items():
        layout_nets.update(canonical(lay, n) for n in pins.values())

    def layout_source(src):
        kind = src[0]
        if kind == "state":
            inst, pin = src[1], src[2]
            if inst not in lay.insts:
                if inst in added_regs:
                    return ("new_reg_out", inst, pin)
                fail(f"state cell {inst} is not in the layout")
            net = lay.insts[inst][1].get(pin)
            if net is None:
                fail(f"{inst}/{pin} is open in the layout")
            return ("net", canonical(lay, net))
        if kind == "port":
            return ("port", src[1])
        if kind == "const":
            return ("const", src[1])
        fail(f"cone reaches an undriven net {src[1]}")

    resolved = {}

    def resolve(net):
        """The layout net that carries new-netlist net `net`, copying gates as needed."""
        net = canonical(new, net)
        stack = [net]
        while stack:
            top = stack[-1]
            if top in resolved:
                stack.pop()
                continue
            src = new_cones.source(top)
            if src is not None:
                ls = layout_source(src)
                if ls[0] == "net":
                    resolved[top] = ls[1]
                elif ls[0] == "new_reg_out":
                    resolved[top] = eco_name(top)
                    if resolved[top] not in new_nets:
                        new_nets[resolved[top]] = True
                        plan.append(("net", resolved[top]))
                elif ls[0] == "port":
                    plan.append(("port_net", eco_name(top), ls[1]))
                    resolved[top] = eco_name(top)
                else:
                    name = f"eco_const_{ls[1]}"
                    resolved[top] = name
                    if name not in new_nets:
                        new_nets[name] = True
                        plan.append(("const_net", name, ls[1]))
                stack.pop()
                continue
            s = new_cones.sig(top)
            if args.reuse and s in reusable:
                inst, pin, lay_net = reusable[s]
                resolved[top] = lay_net
                reused.add(inst)
                stack.pop()
                continue
            inst, outpin = new_cones.driver[top]
            master, pins = new.insts[inst]
            inputs = [(p, canonical(new, n)) for p, n in pins.items()
                      if pin_direction(cells, master, p) == "input"]
            pending = [n for _, n in inputs if n not in resolved]
            if pending:
                stack.extend(pending)
                continue
            gate = eco_name(inst)
            out_net = eco_name(top)
            plan.append(("net", out_net))
            new_nets[out_net] = True
            plan.append(("inst", gate, master))
            for p, n in inputs:
                plan.append(("conn", gate, p, resolved[n]))
            plan.append(("conn", gate, outpin, out_net))
            new_gates.append(gate)
            resolved[top] = out_net
            stack.pop()
        return resolved[net]

    # new registers first, so that cones may read them
    for reg in added_regs:
        master, pins = new.insts[reg]
        plan.append(("reg", reg, master))
        for pin, net in pins.items():
            if pin_direction(cells, master, pin) == "output":
                out_net = eco_name(canonical(new, net))
                if out_net not in new_nets:
                    new_nets[out_net] = True
                    plan.append(("net", out_net))
                resolved[canonical(new, net)] = out_net
                plan.append(("conn", reg, pin, out_net))
    for reg in added_regs:
        master, pins = new.insts[reg]
        for pin, net in pins.items():
            if pin_direction(cells, master, pin) != "input":
                continue
            src = new_cones.source(net)
            if pin == "CLK":
                if src is None or src[0] not in ("port", "state"):
                    fail(f"clock of {reg} is not a port or clock gate output")
                plan.append(("clock", reg, pin, src[1] if src[0] == "port" else f"{src[1]}/{src[2]}"))
            elif src is not None and src[0] == "const":
                plan.append(("tie", reg, pin, src[1]))
            else:
                plan.append(("conn", reg, pin, resolve(net)))

    # changed sinks: each takes its new cone; the old driver net is swept after
    for inst, pin in changed:
        if inst == "port":
            fail(f"output port {pin} changed its cone; ports are not rewired by this stage")
        net = new_sinks[(inst, pin)]
        src = new_cones.source(net)
        if src is not None and src[0] == "const":
            plan.append(("tie", inst, pin, src[1]))
            continue
        target = resolve(net)
        plan.append(("rewire", inst, pin, target))

    with open(f"{args.out}/plan.tsv", "w") as f:
        f.write("# generated by flow/change_plan.py: operations of the change stage, in order\n")
        for op in plan:
            f.write("\t".join(op) + "\n")
    by_module = defaultdict(int)
    for inst, pin in changed:
        by_module[re.sub(r"\..*", "", inst)] += 1
    lines = [
        f"old netlist: {args.old}",
        f"new netlist: {args.new}",
        f"layout netlist: {args.layout}",
        f"sinks compared: {len(new_sinks)}",
        f"sinks that differ in structure: {structural}",
        f"changed sinks: {len(changed)} ({', '.join(f'{m} {n}' for m, n in sorted(by_module.items()))})",
        f"added registers: {len(added_regs)} ({', '.join(added_regs)})",
        f"gates copied in: {len(new_gates)}",
        f"layout gates reused: {len(reused)}",
    ]
    with open(f"{args.out}/summary.txt", "w") as f:
        f.write("\n".join(lines) + "\n")
        f.write("changed sinks:\n")
        for inst, pin in changed:
            f.write(f"  {inst}/{pin}\n")
    print("\n".join("change_plan: " + line for line in lines))


if __name__ == "__main__":
    main()
