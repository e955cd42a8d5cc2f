import os
import re
from pathlib import Path

from check_common import Check, error_lines

BALANCE = 0.05
EXTRA_CYCLES = 96
SIM_SECONDS = 3600
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")

check = Check("check_scan_shift")
netlist = check.input_file("CHECK_NETLIST", "netlist")
simulator = check.tool("CHECK_SIM", "simulator")
cell_models = [Path(path) for path in os.environ.get("CHECK_CELL_MODELS", "").split()]
macro_models = [Path(path) for path in os.environ.get("CHECK_MACRO_MODELS", "").split()]
if not cell_models:
    check.give_up("no cell models: CHECK_CELL_MODELS is empty")
for path in cell_models + macro_models:
    if not path.is_file():
        check.give_up(f"model {path} does not exist")
out_dir = check.output_dir()


def tokens_of(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


# body statements of each module, header left out
def modules_of(tokens):
    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            index += 1
            continue
        name = tokens[index + 1]
        end = tokens.index("endmodule", index)
        body = tokens[index + 2:end]
        statements = []
        current = []
        for token in body:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        modules[name] = statements[1:]
        index = end + 1
    return modules


def declared(statements, keyword):
    names = {}
    for statement in statements:
        if not statement or statement[0] != keyword:
            continue
        rest = [token for token in statement[1:] if token not in ("wire", "reg", "logic", "signed")]
        width = None
        if rest and rest[0] == "[":
            high, low = int(rest[1]), int(rest[3])
            width = (high, low)
            rest = rest[5:]
        for token in rest:
            if token != ",":
                names[token] = width
    return names


def bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


# cell models: directions and the function of single-input cells
library = {}
for path in cell_models:
    for name, statements in modules_of(tokens_of(path.read_text())).items():
        primitives = [statement[0] for statement in statements if statement and statement[0] in ("buf", "not", "and", "or", "nand", "nor", "xor", "xnor")]
        library[name] = {
            "inputs": set(declared(statements, "input")),
            "outputs": set(declared(statements, "output")),
            "primitives": primitives,
        }


def kind_of(cell):
    view = library.get(cell)
    if view is None:
        return None
    if {"SCD", "SCE", "CLK"} <= view["inputs"] and "Q" in view["outputs"]:
        return "flop"
    if "GCLK" in view["outputs"]:
        return "gate"
    if "D" in view["inputs"] and ({"GATE", "GATE_N"} & view["inputs"]) and "CLK" not in view["inputs"]:
        return "latch"
    if len(view["inputs"]) == 1 and len(view["outputs"]) == 1 and view["primitives"] in (["buf"], ["not"]):
        return "buffer" if view["primitives"] == ["buf"] else "inverter"
    return "other"


# the netlist, flat
modules = modules_of(tokens_of(netlist.read_text()))
if "cording_scc" not in modules:
    check.give_up(f"{netlist.name} holds no module cording_scc")
statements = modules["cording_scc"]
inputs = declared(statements, "input")
outputs = declared(statements, "output")
alias = {}


def find(net):
    while alias.get(net, net) != net:
        net = alias[net]
    return net


def net_of(expression):
    if not expression:
        return None
    if len(expression) == 4 and expression[1] == "[":
        return find(f"{expression[0]}[{expression[2]}]")
    if len(expression) == 1 and not expression[0][0].isdigit():
        return find(expression[0].rstrip())
    return None


instances = {}
for statement in statements:
    if not statement or statement[0] in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
        continue
    if statement[0] == "assign":
        equal = statement.index("=")
        left, right = net_of(statement[1:equal]), net_of(statement[equal + 1:])
        if left and right:
            alias[find(left)] = find(right)
        continue
    cell, name = statement[0], statement[1]
    if cell in modules:
        check.give_up(f"{netlist.name} is hierarchical ({cell} {name}); a flat netlist is needed")
    if cell not in library and not any(cell == path.stem for path in macro_models):
        check.give_up(f"cell {cell} of {name} has no model")
    pins = {}
    index = 3
    while index < len(statement):
        if statement[index] == ".":
            pin = statement[index + 1]
            depth = 0
            start = index + 3
            index = start
            while index < len(statement):
                if statement[index] == "(":
                    depth += 1
                elif statement[index] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                index += 1
            pins[pin] = statement[start:index]
        index += 1
    instances[name] = (cell, pins)

loads = {}
drivers = {}
for name, (cell, pins) in instances.items():
    view = library.get(cell)
    for pin, expression in pins.items():
        net = net_of(expression)
        if net is None:
            continue
        if view and pin in view["outputs"]:
            drivers[net] = (name, pin)
        else:
            loads.setdefault(net, []).append((name, pin))


# a spare flop of the metal-fix clusters stays off the chains while its clock and scan enable are
# tied; once a fix clocks it, it counts as any other scan flop
def tied(expression):
    if len(expression) == 1 and re.fullmatch(r"\d*'[bB][01]", expression[0]):
        return True
    driver = drivers.get(net_of(expression))
    if driver is None:
        return False
    view = library.get(instances[driver[0]][0])
    return view is not None and not view["inputs"] and len(view["outputs"]) == 1


def unused_spare(name):
    cell, pins = instances[name]
    return (name.lstrip("\\").startswith("spare_") and kind_of(cell) == "flop"
            and tied(pins.get("CLK", [])) and tied(pins.get("SCE", [])))


def clock_root(net):
    for _ in range(200):
        net = find(net)
        base = net.split("[")[0]
        if base in inputs:
            return net
        driver = drivers.get(net)
        if driver is None:
            return None
        cell, pins = instances[driver[0]]
        kind = kind_of(cell)
        if kind == "gate":
            net = net_of(pins["CLK"])
        elif kind in ("buffer", "inverter"):
            (only,) = library[cell]["inputs"]
            net = net_of(pins[only])
        else:
            return None
    return None


# a latch is a stage of a chain only if its output reaches a scan input or a scan output;
# the hold latches in front of the SRAM pins sit on functional nets and are passed over
lockup_cache = {}


def on_scan_path(name):
    if name in lockup_cache:
        return lockup_cache[name]
    cell, pins = instances[name]
    output = "Q" if "Q" in pins else "Q_N"
    start = net_of(pins.get(output, ""))
    reached = False
    queue = [start] if start else []
    visited = set()
    while queue and not reached:
        current = find(queue.pop())
        if current in visited:
            continue
        visited.add(current)
        if current.startswith("scan_out["):
            reached = True
        for load, pin in loads.get(current, []):
            load_cell, load_pins = instances[load]
            kind = kind_of(load_cell)
            if kind == "flop" and pin == "SCD":
                reached = True
            elif kind in ("buffer", "inverter"):
                (out,) = library[load_cell]["outputs"]
                following = net_of(load_pins.get(out, []))
                if following:
                    queue.append(following)
    lockup_cache[name] = reached
    return reached


# scan inputs reached from a net through buffers and inverters, with polarity
def next_stage(net, port, seen):
    found = []
    queue = [(find(net), 0)]
    while queue:
        current, invert = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == port or find(port) == current:
            found.append(("port", None, invert))
        elif current.startswith("scan_out["):
            found.append(("wrong port", current, invert))
        for name, pin in loads.get(current, []):
            cell, pins = instances[name]
            kind = kind_of(cell)
            if kind == "flop" and pin == "SCD":
                found.append(("flop", name, invert))
            elif kind == "latch" and pin == "D" and on_scan_path(name):
                found.append(("latch", name, invert))
            elif kind in ("buffer", "inverter"):
                (out,) = library[cell]["outputs"]
                following = net_of(pins.get(out, []))
                if following:
                    queue.append((following, invert ^ (kind == "inverter")))
    return found


if "scan_in" not in inputs or "scan_out" not in outputs:
    check.give_up(f"{netlist.name} has no scan_in and scan_out ports")
chain_count = len(bits("scan_in", inputs["scan_in"]))
spares = {name for name in instances if unused_spare(name)}
flop_total = sum(1 for name, (cell, _) in instances.items() if kind_of(cell) == "flop" and name not in spares)
if spares:
    print(f"{len(spares)} unused spare flops, clock and scan enable tied, are left off the chains", flush=True)
lengths = []
polarity = []
chained = set()
for chain in range(chain_count):
    port = find(f"scan_out[{chain}]")
    net = f"scan_in[{chain}]"
    length = 0
    latches = 0
    invert = 0
    domains = []
    seen = set()
    ended = None
    while ended is None:
        found = next_stage(net, port, seen)
        if len(found) != 1:
            ended = "a net with no scan input" if not found else f"a net feeding {len(found)} scan inputs"
            break
        kind, name, flip = found[0]
        invert ^= flip
        if kind == "port":
            ended = "port"
        elif kind == "wrong port":
            ended = name
        else:
            cell, pins = instances[name]
            if kind == "flop":
                length += 1
                chained.add(name)
                root = clock_root(net_of(pins["CLK"]))
                if not domains or domains[-1][0] != root:
                    domains.append([root, 0])
                domains[-1][1] += 1
            else:
                latches += 1
                domains.append(["lockup", 1])
            output = "Q" if "Q" in pins else "Q_N"
            invert ^= output == "Q_N"
            net = net_of(pins[output])
            if net is None:
                ended = f"{name} with an open output"
    if ended != "port":
        check.miss(f"chain {chain} runs from scan_in[{chain}] through {length} flops into {ended}")
    order = " ".join(f"{root}:{count}" for root, count in domains)
    print(f"chain {chain}: {length} flops, {latches} lockup latches, {'inverting' if invert else 'in phase'}, order {order}", flush=True)
    roots = [root for root, _ in domains if root != "lockup"]
    runs = [root for index, root in enumerate(roots) if index == 0 or roots[index - 1] != root]
    if None in roots:
        check.miss(f"chain {chain} holds a flop whose clock reaches no port")
    elif runs not in (["reg_clk", "clk"], ["reg_clk"], ["clk"]):
        check.miss(f"chain {chain} is not reg_clk flops first, then clk flops: {order}")
    for before, after in zip(domains, domains[1:]):
        if before[0] != "lockup" and after[0] != "lockup" and before[0] != after[0]:
            check.miss(f"chain {chain} passes from {before[0]} to {after[0]} without a lockup latch")
    check.figure(f"scan_chain_{chain}_length", length)
    lengths.append(length)
    polarity.append(invert)

shortest, longest = min(lengths), max(lengths)
spread = (longest - shortest) / longest if longest else 1.0
check.figure("scan_chain_spread_pct", round(100 * spread, 2))
check.figure("scan_flops_chained", len(chained))
check.figure("scan_flops", flop_total)
check.figure("scan_spare_flops", len(spares))
if spread > BALANCE:
    check.miss(f"chains of {shortest} to {longest} flops differ by {100 * spread:.1f}%, over {100 * BALANCE:.0f}%")
if len(chained) != flop_total:
    check.miss(f"{flop_total - len(chained)} of {flop_total} scan flops are on no chain")
if shortest == 0:
    check.finish("a chain could not be traced, so it was not simulated")

# shift bench: both clock pins on the 20 MHz scan clock, in phase
connections = []
for name in sorted(inputs):
    value = {"clk": "scan_clock", "reg_clk": "scan_clock", "scan_en": "1'b1", "scan_in": "scan_in",
             "rst_n": "1'b1", "reg_rst_n": "1'b1"}.get(name, "'0")
    connections.append(f"    .{name}({value})")
for name in sorted(outputs):
    connections.append(f"    .{name}({'scan_out' if name == 'scan_out' else ''})")
cycles = longest + EXTRA_CYCLES
bench = f"""`timescale 1ns/1ps
module scan_bench;
  localparam int CHAINS = {chain_count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};
  localparam bit INVERT [CHAINS] = '{{{', '.join(str(flip) for flip in polarity)}}};

  logic scan_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  bit pattern [CHAINS][CYCLES];
  int checked [CHAINS];
  int errors [CHAINS];

  cording_scc dut (
{(","+chr(10)).join(connections)}
  );

  always #25 scan_clock = ~scan_clock;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned state;
      state = 32'h9e37_79b9 * (chain + 1);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][cycle] = state[7];
      end
    end

    // data goes in on the falling edge; a bit taken at rising edge n leaves after LENGTH edges
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge scan_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - LENGTH[chain]] ^ INVERT[chain])) begin
            if (errors[chain] < 5)
              $display("SCAN-MISMATCH chain %0d cycle %0d got %b expected %b", chain, cycle, scan_out[chain],
                       pattern[chain][cycle - LENGTH[chain]] ^ INVERT[chain]);
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN-CHAIN %0d checked %0d errors %0d", chain, checked[chain], errors[chain]);
    $display("SCAN-END");
    $finish;
  end
endmodule
"""
(out_dir / "scan_bench.sv").write_text(bench)
file_list = ["+define+FUNCTIONAL", str(out_dir / "scan_bench.sv"), str(netlist)]
file_list += [f"-v {path}" for path in cell_models + macro_models]
(out_dir / "scan_bench.f").write_text("\n".join(file_list) + "\n")

log = out_dir / "scan_shift.log"
status, text = check.run(simulator + ["-f", str(out_dir / "scan_bench.f")], log, SIM_SECONDS)
results = {}
for line in text.splitlines():
    if line.startswith("SCAN-MISMATCH"):
        print(line)
    match = re.match(r"SCAN-CHAIN (\d+) checked (\d+) errors (\d+)", line)
    if match:
        results[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
if "SCAN-END" not in text or len(results) != chain_count:
    for line in error_lines(text):
        print(line)
    check.give_up(f"the shift simulation did not finish (exit {status}), see {log}")
if status != 0:
    check.give_up(f"the simulator ended with {status} after the shift, see {log}")
errors = 0
for chain, (checked, wrong) in sorted(results.items()):
    errors += wrong
    if wrong:
        check.miss(f"chain {chain}: {wrong} of {checked} bits shifted out wrong after {lengths[chain]} cycles")
    elif checked < EXTRA_CYCLES:
        check.miss(f"chain {chain}: only {checked} bits compared")
check.figure("scan_shift_errors", errors)
check.finish(f"{chain_count} chains of {shortest} to {longest} flops, {sum(checked for checked, _ in results.values())} bits shifted through, {netlist.name}")
