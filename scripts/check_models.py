#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

CORNERS = {'slow': 'slow_1p08V_125C', 'typ': 'typ_1p20V_25C', 'fast': 'fast_1p32V_m40C'}
LIB_VARIABLES = {'slow': 'FLOW_LIBS', 'typ': 'FLOW_TYP_LIBS', 'fast': 'FLOW_FAST_LIBS'}
PERIOD_SHARE = 0.02
FLOOR_NS = 0.020
DIFFERENCES = Path(__file__).resolve().parent.parent / 'flow' / 'model_differences'
DESIGN = Path(__file__).resolve().parent.parent / 'design.json'
REGISTER = 'sg13g2_dfrbpq_1'
EDGES = ('rise', 'fall')


class CheckError(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f'missing file {path}')
    return path.read_text()


def block_ports(netlist):
    text = read_text(netlist)
    match = re.search(r'^module cording_scc\b(.*?)^endmodule', text, re.S | re.M)
    if not match:
        raise CheckError(f'no module cording_scc in {netlist}')
    ports = []
    for direction, msb, lsb, name in re.findall(
            r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;', match.group(1), re.M):
        if direction == 'inout':
            raise CheckError(f'inout port {name} cannot be given a register')
        width = abs(int(msb) - int(lsb)) + 1 if msb else 0
        ports.append((name, direction, width))
    if not ports:
        raise CheckError(f'no ports found in {netlist}')
    return ports


def mode_constraints(sdc_path):
    """Clock periods, each port's clock and the ports under case analysis, from a written SDC."""
    text = read_text(sdc_path)
    if re.search(r'^create_clock .*-waveform', text, re.M):
        raise CheckError(f'{sdc_path} gives a clock a waveform of its own; the least period takes the falling edge '
                         f'at half the period')
    periods = {}
    clock_ports = {}
    for name, period, port in re.findall(
            r'^create_clock -name (\S+) -period (\S+) .*\[get_ports \{(\S+)\}\]', text, re.M):
        periods[name] = float(period)
        clock_ports[port] = name
    if set(periods) != {'clk', 'reg_clk'}:
        raise CheckError(f'expected the clocks clk and reg_clk in {sdc_path}, found {sorted(periods)}')
    port_clock = {}
    for clock, port in re.findall(
            r'^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]', text, re.M):
        if port_clock.setdefault(port, clock) != clock:
            raise CheckError(f'port {port} is timed on two clocks in {sdc_path}')
    uncertainty = {}
    for line in re.findall(r'^set_clock_uncertainty .*$', text, re.M):
        plain = re.fullmatch(r'set_clock_uncertainty -(setup|hold) (\S+) (\S+)', line)
        edges = re.fullmatch(r'set_clock_uncertainty -(rise|fall)_from \[get_clocks \{(\S+)\}\] '
                             r'-(rise|fall)_to \[get_clocks \{(\S+)\}\]\s+-(setup|hold) (\S+)', line)
        if plain:
            if plain.group(1) == 'setup':
                uncertainty[(plain.group(3), None, None)] = float(plain.group(2))
        elif edges and edges.group(2) == edges.group(4):
            if edges.group(5) == 'setup':
                uncertainty[(edges.group(2), edges.group(1), edges.group(3))] = float(edges.group(6))
        else:
            raise CheckError(f'{sdc_path}: unparsed clock uncertainty: {line!r}')
    cases = dict((port, value) for value, port in re.findall(
        r'^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]', text, re.M))
    return periods, uncertainty, clock_ports, port_clock, cases


# Each launch register takes a data input of its own. Launched from one net, two inputs would
# carry one signal, and the layout tool times a gate that both reach as switching together
# (0.11 ns more hold requirement at s_axil_bready and s_axil_rready at slow), which no model
# can hold. The model describes inputs that switch apart, and so does this wrapper.
def write_wrapper(folder, ports, clock_ports, port_clock, cases):
    """A wrapper with a launch register on every input and a capture register on every output."""
    lines = []
    port_map = []
    wires = []
    connections = []
    held = []
    data = []
    index = 0
    for name, direction, width in ports:
        if name in clock_ports:
            connections.append(f'.{name}({name})')
            continue
        if name in cases:
            held.append(name)
            connections.append(f'.{name}({name})')
            continue
        bits = [f'{name}[{bit}]' for bit in range(width)] if width else [name]
        wire = 'p_' + name
        wires.append(f'  wire [{width - 1}:0] {wire};' if width else f'  wire {wire};')
        connections.append(f'.{name}({wire})')
        for bit, port in enumerate(bits):
            net = f'{wire}[{bit}]' if width else wire
            if port not in port_clock:
                raise CheckError(f'port {port} has no clock in the constraints')
            clock = port_clock[port]
            register = f'launch_{index}' if direction == 'input' else f'capture_{index}'
            if direction == 'input':
                data.append(f'data_{index}')
                lines.append(f'  {REGISTER} {register} (.CLK({clock}), .D(data_{index}), .RESET_B(reset_n), .Q({net}));')
            else:
                lines.append(f'  {REGISTER} {register} (.CLK({clock}), .D({net}), .RESET_B(reset_n), .Q());')
            port_map.append((register, port, direction, clock))
            index += 1
    inputs = sorted(set(clock_ports) | set(held)) + data + ['reset_n']
    text = [f'module cording_scc_wrapper ({", ".join(inputs)});']
    text += [f'  input {name};' for name in inputs]
    text += wires + lines
    text.append('  cording_scc u_block (' + ',\n    '.join(connections) + ');')
    text.append('endmodule')
    (folder / 'wrapper.v').write_text('\n'.join(text) + '\n')
    (folder / 'ports.tsv').write_text(''.join('\t'.join(row) + '\n' for row in port_map))
    return port_map, held


def write_wrapper_sdc(folder, periods, cases, grade_file):
    lines = [f'create_clock -name {name} -period {period} [get_ports {name}]' for name, period in sorted(periods.items())]
    lines += [f'set_case_analysis {value} [get_ports {port}]' for port, value in sorted(cases.items())]
    derates = [line for line in read_text(grade_file).splitlines() if line.startswith('set_timing_derate')]
    if len(derates) != 4:
        raise CheckError(f'expected four derates in {grade_file}, found {len(derates)}')
    lines += derates
    (folder / 'wrapper.sdc').write_text('\n'.join(lines) + '\n')


# The block's SPEF starts each port net at the block's port, which the wrapper's flat netlist
# holds only as the hierarchical pin u_block/<port>. Read below u_block, such a net keeps its
# capacitance but loses its resistance and slew, which made the flat clock arrive 20 to 24 ps
# early at slow on a 340 um clock port net. This copy of the port nets, in the wrapper's own
# names, joins each to its real driver or load: the top port for clocks and held inputs, the
# launch register's Q or the capture register's D for the others.
def write_port_spef(spef, port_map, top_ports, out):
    register_pin = {}
    for register, port, direction, clock in port_map:
        register_pin[port] = (f'{register}:Q', 'O') if direction == 'input' else (f'{register}:D', 'I')
    names = {}
    header = []
    nets = []
    state = 'head'
    current = None
    for line in read_text(spef).splitlines(keepends=True):
        if state == 'head':
            if line.startswith('*NAME_MAP'):
                state = 'map'
                continue
            if line.startswith('*DESIGN '):
                line = '*DESIGN "cording_scc_wrapper"\n'
            header.append(line)
            continue
        if state == 'map':
            if line.startswith('*PORTS') or line.startswith('*D_NET'):
                state = 'nets'
            else:
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
                elif fields:
                    raise CheckError(f'{spef}: unparsed name map line {line.strip()!r}')
                continue
        if line.startswith('*D_NET'):
            current = [line]
            continue
        if current is not None:
            current.append(line)
            if line.startswith('*END'):
                if any(entry.startswith('*P ') for entry in current):
                    nets.append(current)
                current = None
    if state != 'nets':
        raise CheckError(f'{spef}: no nets after the name map')

    def name(token):
        return names.get(token, token)

    # an instance pin or a net's inner node keeps its name below u_block, a port becomes its
    # place in the wrapper
    def node(token):
        if ':' in token:
            base, suffix = token.split(':', 1)
            return f'u_block/{name(base)}:{suffix}'
        port = name(token)
        if port in top_ports:
            return port
        if port in register_pin:
            return register_pin[port][0]
        raise CheckError(f'{spef}: node {token} is neither a port nor an instance pin')

    written = set()
    with open(out, 'w') as handle:
        handle.writelines(header)
        for net in nets:
            fields = net[0].split()
            if len(fields) != 3:
                raise CheckError(f'{spef}: unparsed net header {net[0].strip()!r}')
            ident, total = fields[1], fields[2]
            ports = [name(entry.split()[1]) for entry in net if entry.startswith('*P ')]
            for port in ports:
                if port not in top_ports and port not in register_pin:
                    raise CheckError(f'{spef}: port {port} of net {name(ident)} has no place in the wrapper')
            pins = set(entry.split()[1] for entry in net if entry.startswith('*I '))
            handle.write(f'*D_NET u_block/{name(ident)} {total}\n')
            section = None
            for line in net[1:]:
                fields = line.split()
                if not fields:
                    handle.write(line)
                    continue
                if fields[0] in ('*CONN', '*CAP', '*RES', '*END'):
                    section = fields[0]
                    handle.write(line)
                    continue
                if section == '*CONN':
                    if fields[0] == '*P':
                        port = name(fields[1])
                        if port in top_ports:
                            handle.write(f'*P {port} {fields[2]}\n')
                        else:
                            handle.write(f'*I {register_pin[port][0]} {register_pin[port][1]}\n')
                    elif fields[0] == '*I':
                        handle.write(f'*I {node(fields[1])} ' + ' '.join(fields[2:]) + '\n')
                    elif fields[0] == '*N':
                        handle.write(line)
                    else:
                        raise CheckError(f'{spef}: unparsed connection {line.strip()!r} of net {name(ident)}')
                elif section == '*CAP' and len(fields) == 3:
                    handle.write(f'{fields[0]} {node(fields[1])} {fields[2]}\n')
                elif section == '*CAP' and len(fields) == 4:
                    # a coupling capacitance goes to ground at this net's own node
                    own = [token for token in fields[1:3] if token.split(':')[0] == ident
                           or name(token) in ports or token in pins]
                    if len(own) != 1:
                        raise CheckError(f'{spef}: coupling line {line.strip()!r} of net {name(ident)}')
                    handle.write(f'{fields[0]} {node(own[0])} {fields[3]}\n')
                elif section == '*RES' and len(fields) == 4:
                    handle.write(f'{fields[0]} {node(fields[1])} {node(fields[2])} {fields[3]}\n')
                else:
                    raise CheckError(f'{spef}: unparsed line {line.strip()!r} of net {name(ident)}')
            written.update(ports)
    missing = (set(top_ports) | set(register_pin)) - written
    if missing:
        raise CheckError(f'{spef}: no net for the ports {sorted(missing)[:5]}')


def run_side(side, folder, pnr, environment):
    out = folder / f'{side}.tsv'
    log = folder / f'{side}.log'
    if out.exists():
        out.unlink()
    environment = dict(environment, CHECK_SIDE=side, CHECK_OUT=str(out))
    with open(log, 'w') as handle:
        try:
            status = subprocess.run(shlex.split(pnr) + ['scripts/check_models.tcl'], env=environment,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=1800).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f'the {side} side timed out, see {log}')
    if status != 0:
        raise CheckError(f'the {side} side stopped with status {status}, see {log}')
    return out


def read_side(path, port_map):
    """Worst setup and hold slack at every port; every line must parse, and every port must be there."""
    lines = read_text(path).splitlines()
    if not lines or lines[-1] != 'end':
        raise CheckError(f'{path} is cut short (no end line)')
    figures = {}
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split('\t')
        if fields[0] == 'clock' and len(fields) == 7 and fields[2] in EDGES and fields[3] in EDGES:
            try:
                slack = float(fields[4])
            except ValueError:
                raise CheckError(f'{path}:{number}: unparsed figure: {line!r}')
            figures.setdefault(('clock', fields[1]), []).append((fields[2], fields[3], slack, fields[5], fields[6]))
            continue
        if len(fields) != 6 or fields[0] != 'port':
            raise CheckError(f'{path}:{number}: unparsed line: {line!r}')
        _, port, direction, clock, setup, hold = fields
        try:
            values = [None if value == 'none' else float(value) for value in (setup, hold)]
        except ValueError:
            raise CheckError(f'{path}:{number}: unparsed figure: {line!r}')
        figures[port] = values
    expected = [row[1] for row in port_map]
    missing = [port for port in expected if port not in figures]
    if missing:
        raise CheckError(f'{path}: no figure for {len(missing)} ports, first {missing[0]}')
    return figures


# The registers and clocks around the block are the same on both sides, so the difference in
# worst slack at a port is the difference in its setup or hold requirement (inputs) or in its
# delay (outputs).
def read_known(path):
    known = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith('#') or line.startswith('port\t'):
            continue
        fields = line.split('\t')
        if len(fields) != 4:
            raise CheckError(f'{path}:{number}: expected port, side, largest difference and reason')
        try:
            known.append((fields[0], fields[1], float(fields[2]), fields[3]))
        except ValueError:
            raise CheckError(f'{path}:{number}: unparsed difference {fields[2]!r}') from None
    return known


# A slack on the model's side above the flat one is optimism, which could hide a miss at the
# top: it may reach 20 ps. A smaller slack is pessimism, which costs the chip margin only: it
# may reach 2% of the period. A larger difference passes only where the known list names the
# port and side with a difference at least as large.
def compare(port_map, periods, flat, timed, known):
    rows = []
    misses = []
    untimed = []
    listed = []
    for register, port, direction, clock in port_map:
        for index, side in enumerate(('setup', 'hold')):
            flat_value = flat[port][index]
            model_value = timed[port][index]
            if flat_value is None and model_value is None:
                untimed.append((port, side))
                continue
            if flat_value is None or model_value is None:
                misses.append((port, side, flat_value, model_value, None, FLOOR_NS))
                continue
            difference = model_value - flat_value
            bound = FLOOR_NS if difference > 0 else PERIOD_SHARE * periods[clock]
            rows.append((port, direction, clock, side, flat_value, model_value, difference, bound))
            if abs(difference) <= bound:
                continue
            entry = next((entry for entry in known if entry[0] == port and entry[1] == side), None)
            if entry and abs(difference) <= entry[2]:
                listed.append((port, side, difference, entry))
            else:
                misses.append((port, side, flat_value, model_value, difference, bound))
    return rows, misses, untimed, listed


def design_periods(path):
    """Clock periods by port from the design description."""
    try:
        clocks = json.loads(read_text(path))['clocks']
        return dict((clock['port'], float(clock['period_ns'])) for clock in clocks)
    except (ValueError, KeyError, TypeError) as error:
        raise CheckError(f'{path}: no clock periods ({error})') from None


# The model's least period is the one figure of the clock that the chip reads, so it must not
# exceed the clock's period in the constraints: for the functional modes that is the period of
# the design description, which the mode's constraints must repeat, and for the shift modes the
# scan clock's. Against the flat side it takes the ports' bounds.
#
# The flat figure is the largest least period of the clock's own paths inside the block, taken
# for each pair of launch and capture edges as the model writer takes it. A path between like
# edges needs the period less its slack, plus the setup uncertainty, which the model holds and
# the wrapper leaves out. A path between opposite edges has half the period, so the period must
# cover twice its requirement: twice the half period less its slack, plus the uncertainty of that
# edge pair (for clk from fall to rise this holds 5% of the mode's period for the duty cycle).
def least_period(period, launch, capture, slack, uncertainty, clock):
    window = period if launch == capture else period / 2
    margin = uncertainty.get((clock, launch, capture), uncertainty.get((clock, None, None), 0.0))
    return (window - slack + margin) * period / window


def judge_periods(spec, mode, model, least, periods, uncertainty, flat, flat_path, design, known, listed):
    rows = []
    misses = []
    worst_paths = {}
    for clock, period in sorted(periods.items()):
        if clock not in least:
            raise CheckError(f'{model} gives no minimum_period for {clock}')
        if ('clock', clock) not in flat:
            raise CheckError(f'{flat_path} gives no worst slack inside the block for {clock}')
        if mode.startswith('func'):
            if clock not in design:
                raise CheckError(f'the design description gives no period for {clock}')
            if abs(design[clock] - period) > 1e-6:
                misses.append(f'{clock} period: the constraints give {period:.4f} ns, the design description '
                              f'{design[clock]:.4f} ns')
                continue
        paths = flat[('clock', clock)]
        flat_value, launch, capture, start, end = max(
            (least_period(period, launch, capture, slack, uncertainty, clock), launch, capture, start, end)
            for launch, capture, slack, start, end in paths)
        model_value = float(least[clock])
        difference = model_value - flat_value
        bound = FLOOR_NS if difference < 0 else PERIOD_SHARE * period
        rows.append((clock, 'clock', clock, 'period', flat_value, model_value, difference, bound))
        worst_paths[clock] = f'{launch} to {capture}, {start} to {end}'
        if model_value > period:
            misses.append(f'{clock} period: the model\'s least period {model_value:.4f} ns is over the clock\'s '
                          f'{period:.4f} ns')
        if abs(difference) <= bound:
            continue
        entry = next((entry for entry in known if entry[0] == clock and entry[1] == 'period'), None)
        if entry and abs(difference) <= entry[2]:
            listed.append((clock, 'period', difference, entry))
        else:
            misses.append(f'{clock} period: flat {flat_value:.4f} ns, model {model_value:.4f} ns, '
                          f'difference {difference:+.4f} ns over {bound:.3f} ns')
    return rows, misses, worst_paths


def figure(value):
    return 'none' if value is None else f'{value:.4f}'


def check_model(spec, args, environment, summary, known):
    corner, mode = spec.split(':')
    if corner not in CORNERS:
        raise CheckError(f'unknown corner {corner}')
    handover = Path(args.handover)
    folder = Path(args.work) / f'{corner}_{mode}'
    folder.mkdir(parents=True, exist_ok=True)

    # inputs
    netlist = handover / 'cording_scc.v'
    model = handover / f'cording_scc_{corner}_{mode}.lib'
    abstract = handover / 'cording_scc.lef'
    spef = handover / 'parasitics' / f'cording_scc_{CORNERS[corner]}.spef'
    sdc = handover / f'cording_scc_{mode}.sdc'
    grade = Path(args.grade) / ('grade_unaged.sdc' if mode.endswith('_unaged') else 'grade_aged.sdc')
    for path in (netlist, model, abstract, spef, sdc, grade):
        if not path.is_file() or path.stat().st_size == 0:
            raise CheckError(f'missing file {path}')
    libs = environment.get(LIB_VARIABLES[corner], '').split()
    if not libs:
        raise CheckError(f'{LIB_VARIABLES[corner]} names no Liberty files')
    for lib in libs:
        if not Path(lib).is_file():
            raise CheckError(f'missing file {lib}')

    # wrapper
    ports = block_ports(netlist)
    periods, uncertainty, clock_ports, port_clock, cases = mode_constraints(sdc)
    port_map, held = write_wrapper(folder, ports, clock_ports, port_clock, cases)
    write_wrapper_sdc(folder, periods, cases, grade)
    top_ports = sorted(set(clock_ports) | set(held))
    write_port_spef(spef, port_map, top_ports, folder / 'ports.spef')
    environment = dict(environment, CHECK_WRAPPER=str(folder / 'wrapper.v'), CHECK_PORT_MAP=str(folder / 'ports.tsv'),
                       CHECK_WRAPPER_SDC=str(folder / 'wrapper.sdc'), CHECK_LIBS=' '.join(libs),
                       CHECK_NETLIST=str(netlist), CHECK_SPEF=str(spef), CHECK_MODEL=str(model),
                       CHECK_ABSTRACT=str(abstract), CHECK_PORT_SPEF=str(folder / 'ports.spef'),
                       CHECK_CLOCK_PORTS=' '.join(sorted(clock_ports)))

    # both sides; a selftest may take the flat side from an earlier run
    if args.flat_from:
        flat_path = Path(args.flat_from) / f'{corner}_{mode}' / 'flat.tsv'
    else:
        flat_path = run_side('flat', folder, args.pnr, environment)
    model_path = run_side('model', folder, args.pnr, environment)
    flat = read_side(flat_path, port_map)
    timed = read_side(model_path, port_map)

    rows, misses, untimed, listed = compare(port_map, periods, flat, timed, known)

    # least period of each clock
    least = dict(re.findall(r'related_pin : "(\w+)";\s*timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*'
                            r'values\("([-\d.]+)"\)', read_text(model)))
    periods_compared, period_misses, worst_paths = judge_periods(
        spec, mode, model, least, periods, uncertainty, flat, flat_path, design_periods(args.design), known, listed)
    with open(folder / 'compare.tsv', 'w') as handle:
        handle.write('port\tdirection\tclock\tside\tflat_ns\tmodel_ns\tdifference_ns\tbound_ns\n')
        for row in rows + periods_compared:
            handle.write('\t'.join(list(row[:4]) + [f'{value:.4f}' for value in row[4:]]) + '\n')
    worst = max(rows, key=lambda row: abs(row[6])) if rows else None
    loose = sum(1 for row in rows if abs(row[6]) > FLOOR_NS)
    compared = len({row[0] for row in rows})
    worst_text = f'{worst[6]:+.4f} ns at {worst[0]} {worst[3]}' if worst else 'none'
    print(f'{spec}: {compared} ports compared, {len(untimed)} port sides untimed in both, '
          f'held by case analysis: {" ".join(held) or "none"}, worst difference {worst_text}, '
          f'{len(misses) + len(period_misses)} over the bound, {len(listed)} on the known list, {loose} over 20 ps either way')
    for port, side, difference, entry in listed:
        print(f'KNOWN {spec} {port} {side}: difference {difference:+.4f} ns, listed up to {entry[2]:.3f} ns ({entry[3]})')
    for clock, _, _, _, flat_value, model_value, difference, _ in periods_compared:
        print(f'period  {spec} {clock}: flat {flat_value:.4f} ns, model {model_value:.4f} ns, difference {difference:+.4f} ns '
              f'(flat from {worst_paths[clock]})')
    for line in period_misses:
        print(f'MISS  {spec} {line}')
    for port, side, flat_value, model_value, difference, bound in misses:
        if difference is None:
            print(f'MISS  {spec} {port} {side}: no figure on one side (flat {figure(flat_value)}, model {figure(model_value)})')
        else:
            print(f'MISS  {spec} {port} {side}: flat {flat_value:.4f} ns, model {model_value:.4f} ns, '
                  f'difference {difference:+.4f} ns over {bound:.3f} ns')
    with open(folder / 'untimed.tsv', 'w') as handle:
        handle.write(''.join(f'{port}\t{side}\n' for port, side in untimed))
    summary.append((spec, compared, len(untimed), worst_text, len(misses) + len(period_misses), loose))
    return not misses and not period_misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--handover', required=True)
    parser.add_argument('--work', required=True)
    parser.add_argument('--pnr', required=True)
    parser.add_argument('--models', required=True)
    parser.add_argument('--grade', required=True)
    parser.add_argument('--differences', help="the block's known differences over the bound, with their reason "
                        "(default: the list of the block that FLOW_BLOCK names)")
    parser.add_argument('--design', default=str(DESIGN), help='design description with the clock periods')
    parser.add_argument('--flat-from', help='take the flat side from this earlier work folder')
    args = parser.parse_args()

    environment = dict(os.environ)
    Path(args.work).mkdir(parents=True, exist_ok=True)
    summary = []
    failed = []

    # The list is read once and its size printed, so that an empty list shows in the log. A
    # missing or unreadable list stops the check, as does a run that names no block.
    differences = args.differences
    if not differences and os.environ.get('FLOW_BLOCK'):
        differences = DIFFERENCES / f"{os.environ['FLOW_BLOCK']}.tsv"
    if not differences:
        print('MISS  known differences: no list, neither --differences nor FLOW_BLOCK names the block')
        print('check_models: FAIL (known differences unreadable)')
        return 1
    try:
        known = read_known(differences)
    except CheckError as error:
        print(f'MISS  known differences: {error}')
        print('check_models: FAIL (known differences unreadable)')
        return 1
    print(f'known differences: {len(known)} in {differences}')
    for port, side, largest, reason in known:
        print(f'known  {port} {side} up to {largest:.3f} ns: {reason}')

    if not args.models.split():
        print('check_models: FAIL (no models named)')
        return 1
    for spec in args.models.split():
        try:
            if not check_model(spec, args, environment, summary, known):
                failed.append(spec)
        except CheckError as error:
            print(f'MISS  {spec}: {error}')
            failed.append(spec)

    with open(Path(args.work) / 'summary.tsv', 'w') as handle:
        handle.write('model\tports\tuntimed_sides\tworst\tover_bound\tover_20_ps\n')
        for row in summary:
            handle.write('\t'.join(str(value) for value in row) + '\n')
    if failed:
        print(f'check_models: FAIL ({len(failed)} of {len(args.models.split())} models: {" ".join(failed)})')
        return 1
    print(f'check_models: PASS ({len(summary)} models, {len(known)} known differences listed)')
    return 0


if __name__ == '__main__':
    sys.exit(main())
