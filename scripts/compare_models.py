#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

DESIGN = 'cording_scc'
MODELS = ('slow_func', 'typ_func', 'fast_func', 'slow_func_unaged', 'typ_func_unaged', 'fast_func_unaged',
          'slow_shift', 'fast_shift')
CONSTRAINT_TABLES = ('rise_constraint', 'fall_constraint')
DELAY_TABLES = ('cell_rise', 'cell_fall')
TRANSITION_TABLES = ('rise_transition', 'fall_transition')
TIME_UNITS = {'ps': 0.001, 'ns': 1.0, 'us': 1000.0}
CAPACITANCE_UNITS = {'ff': 0.001, 'pf': 1.0}
TOKEN = re.compile(r'(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([(){}:;,])|(\\\s*\n)|(\n)|([ \t\r]+)|([^\s(){}:;,"\\]+)|(.)',
                   re.S)
RANKED = (('setup', 'setup'), ('hold', 'hold'), ('clock-to-output', 'edge'))


class ModelError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.complex = []
        self.groups = []

    def label(self):
        return f'{self.kind}({",".join(self.arguments)})'

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


# lexer and group parser
def tokens(text, name):
    line = 1
    for match in TOKEN.finditer(text):
        comment, string, punctuation, continuation, newline, space, word, stray = match.groups()
        if comment:
            line += comment.count('\n')
        elif string:
            yield 'word', string[1:-1], line
            line += string.count('\n')
        elif punctuation:
            yield punctuation, punctuation, line
        elif word:
            yield 'word', word, line
        elif continuation or newline:
            line += 1
        elif stray:
            raise ModelError(f'{name}:{line}: unexpected character {stray!r}')
    yield 'end', '', line


def parse_liberty(path):
    name = str(path)
    stream = tokens(path.read_text(), name)
    current = next(stream)
    stack = [Group('file', [], 1)]

    def where():
        inside = [group.label() for group in stack[1:] if group.kind in ('cell', 'bus', 'pin', 'timing')]
        return f'{name}:{current[2]}' + (f' (in {" ".join(inside)})' if inside else '')

    def advance():
        nonlocal current
        current = next(stream)

    def expect(kind):
        if current[0] != kind:
            found = 'end of file' if current[0] == 'end' else repr(current[1])
            raise ModelError(f'{where()}: expected {kind!r}, found {found}')
        advance()

    while True:
        if current[0] == 'end':
            if len(stack) > 1:
                raise ModelError(f'{where()}: file ends inside {stack[-1].label()} opened at line {stack[-1].line}')
            break
        if current[0] == '}':
            if len(stack) == 1:
                raise ModelError(f'{where()}: closing brace with no open group')
            stack.pop()
            advance()
            continue
        if current[0] != 'word':
            raise ModelError(f'{where()}: expected an attribute or group, found {current[1]!r}')
        keyword, line = current[1], current[2]
        advance()
        if current[0] == ':':
            advance()
            if current[0] != 'word':
                raise ModelError(f'{where()}: attribute {keyword} has no value')
            value = current[1]
            advance()
            expect(';')
            stack[-1].attributes.setdefault(keyword, value)
        elif current[0] == '(':
            advance()
            arguments = []
            while current[0] != ')':
                if current[0] == 'word':
                    arguments.append(current[1])
                elif current[0] != ',':
                    raise ModelError(f'{where()}: unexpected {current[1] or "end of file"!r} in the arguments '
                                     f'of {keyword}')
                advance()
            advance()
            if current[0] == '{':
                advance()
                group = Group(keyword, arguments, line)
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                if current[0] == ';':
                    advance()
                stack[-1].complex.append((keyword, arguments))
        else:
            raise ModelError(f'{where()}: {keyword} is neither an attribute nor a group')
    return stack[0]


# tables
def numbers(text, what):
    try:
        return [float(value) for value in text.split(',') if value.strip()]
    except ValueError:
        raise ModelError(f'{what}: a value is not a number in "{text}"') from None


def complex_values(group, keyword):
    return [arguments for name, arguments in group.complex if name == keyword]


def read_templates(library, name):
    templates = {}
    for group in library.children('lu_table_template'):
        indices = {}
        for axis in ('index_1', 'index_2', 'index_3'):
            found = complex_values(group, axis)
            if found:
                indices[axis] = numbers(','.join(found[0]), f'{name}:{group.line}: template {group.arguments[0]}')
        templates[group.arguments[0]] = indices
    return templates


def read_table(group, templates, what):
    template = group.arguments[0] if group.arguments else ''
    if template == 'scalar':
        indices = {}
    elif template in templates:
        indices = dict(templates[template])
    else:
        raise ModelError(f'{what}: table template {template!r} is not defined')
    for axis in ('index_1', 'index_2', 'index_3'):
        found = complex_values(group, axis)
        if found:
            indices[axis] = numbers(','.join(found[0]), what)
    if 'index_3' in indices:
        raise ModelError(f'{what}: three-dimensional tables are not read')
    for axis, points in indices.items():
        if not points or any(later <= earlier for earlier, later in zip(points, points[1:])):
            raise ModelError(f'{what}: {axis} is empty or not increasing')
    rows = complex_values(group, 'values')
    if len(rows) != 1:
        raise ModelError(f'{what}: table has {len(rows)} values attributes, not one')
    rows = [numbers(row, what) for row in rows[0]]
    first = indices.get('index_1', [])
    second = indices.get('index_2', [])
    if not indices:
        shape = [1]
    elif not second:
        rows = [[value for row in rows for value in row]]
        shape = [len(first)]
    else:
        shape = [len(second)] * len(first)
    if [len(row) for row in rows] != shape:
        lengths = sorted({len(row) for row in rows})
        raise ModelError(f'{what}: values give {len(rows)} rows of {"/".join(map(str, lengths))}, the index '
                         f'{len(shape)} rows of {shape[0]}')
    values = [value for row in rows for value in row]
    return values, tuple(axis[0] for axis in (first, second) if axis)


# arcs and ports of the one cell
def unit_scale(text, units, what):
    match = re.fullmatch(r'\s*([\d.]+)\s*([a-zA-Z]+)\s*', text)
    if not match or match.group(2).lower() not in units:
        raise ModelError(f'{what} {text!r} is not understood')
    return float(match.group(1)) * units[match.group(2).lower()]


def arc_kind(timing, tables, family):
    kind = timing.attributes.get('timing_type', 'combinational')
    early = False
    # the models give each output delay twice, the early times in the group with an sdf_cond
    if 'sdf_cond' in timing.attributes and any(table in tables for table in DELAY_TABLES):
        kind += ' early'
        early = family == DELAY_TABLES
    if 'when' in timing.attributes:
        kind += f' when {timing.attributes["when"]}'
    if family == TRANSITION_TABLES:
        kind += ' transition'
    return kind, early


def read_arcs(pin, port, templates, scale, name):
    arcs = {}
    for timing in pin.children('timing'):
        what = f'{name}:{timing.line}: pin {port}'
        timing_type = timing.attributes.get('timing_type', 'combinational')
        if 'related_pin' not in timing.attributes and not timing_type.endswith('_clock_tree_path'):
            raise ModelError(f'{what}: {timing_type} timing group without a related_pin')
        related = timing.attributes.get('related_pin', port)
        sense = timing.attributes.get('timing_sense', '-')
        tables = {}
        for table in timing.groups:
            if table.kind in CONSTRAINT_TABLES + DELAY_TABLES + TRANSITION_TABLES:
                if table.kind in tables:
                    raise ModelError(f'{what}: two {table.kind} tables in one timing group')
                tables[table.kind] = read_table(table, templates, f'{name}:{table.line}: {table.kind} of pin {port}')
        if not tables:
            raise ModelError(f'{what}: timing group with no delay, transition or constraint table')
        if any(table in tables for table in CONSTRAINT_TABLES) and any(table in tables for table in DELAY_TABLES):
            raise ModelError(f'{what}: timing group holds both constraint and delay tables')
        for family in (CONSTRAINT_TABLES, DELAY_TABLES, TRANSITION_TABLES):
            present = [table for table in family if table in tables]
            if not present:
                continue
            kind, early = arc_kind(timing, tables, family)

            # an early delay is worst at its smallest value, every other figure at its largest
            pick = min if early else max
            worst = pick(value for table in present for value in tables[table][0]) * scale
            first = pick(tables[table][0][0] for table in present) * scale
            point = tables[present[0]][1]
            key = (related, kind)
            if key in arcs:
                raise ModelError(f'{what}: two {kind} arcs from {related}')
            arcs[key] = {'worst': worst, 'first': first, 'point': point, 'sense': sense, 'early': early,
                         'tables': '/'.join(present)}
    return arcs


def read_model(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise ModelError(f'model {path} is missing or empty')
    name = str(path)
    top = parse_liberty(path)
    libraries = top.children('library')
    if len(libraries) != 1:
        raise ModelError(f'{name}: {len(libraries)} library groups, not one')
    library = libraries[0]
    if 'time_unit' not in library.attributes:
        raise ModelError(f'{name}: no time_unit')
    time_scale = unit_scale(library.attributes['time_unit'], TIME_UNITS, f'{name}: time_unit')
    load_units = complex_values(library, 'capacitive_load_unit')
    if len(load_units) != 1 or len(load_units[0]) != 2:
        raise ModelError(f'{name}: no capacitive_load_unit')
    load_scale = unit_scale(''.join(load_units[0]), CAPACITANCE_UNITS, f'{name}: capacitive_load_unit')
    cells = library.children('cell')
    if not cells:
        raise ModelError(f'{name}: no cell')
    if len(cells) > 1:
        raise ModelError(f'{name}: {len(cells)} cells, the model must hold one')
    cell = cells[0]
    cell_name = cell.arguments[0] if cell.arguments else ''
    templates = read_templates(library, name)

    ports = {}
    arcs = {}
    members = [(pin, None) for pin in cell.children('pin')]
    for bus in cell.children('bus'):
        members += [(pin, bus) for pin in bus.children('pin')]
    for pin, bus in members:
        if not pin.arguments:
            raise ModelError(f'{name}:{pin.line}: pin group without a name')
        for port in pin.arguments:
            if ':' in port:
                raise ModelError(f'{name}:{pin.line}: pin range {port} is not read, every bit needs its own pin')
            if port in ports:
                raise ModelError(f'{name}:{pin.line}: pin {port} is given twice')
            direction = pin.attributes.get('direction') or (bus.attributes.get('direction') if bus else None)
            if direction is None:
                raise ModelError(f'{name}:{pin.line}: pin {port} has no direction')
            capacitance = pin.attributes.get('capacitance')
            if capacitance is not None:
                capacitance = numbers(capacitance, f'{name}:{pin.line}: capacitance of pin {port}')
                if len(capacitance) != 1:
                    raise ModelError(f'{name}:{pin.line}: capacitance of pin {port} is not one number')
                capacitance = capacitance[0] * load_scale
            ports[port] = {'direction': direction, 'capacitance': capacitance}
            for (related, kind), arc in read_arcs(pin, port, templates, time_scale, name).items():
                arcs[(port, related, kind)] = arc
    if not ports:
        raise ModelError(f'{name}: cell {cell_name} has no pins')
    if not arcs:
        raise ModelError(f'{name}: cell {cell_name} has no timing arc')
    return {'ports': ports, 'arcs': arcs, 'cell': cell_name}


# comparison of one model
def figure(value, digits=5):
    return '-' if value is None else f'{value:.{digits}f}'


def signed(value, digits=5):
    return '-' if value is None else f'{round(value, digits) + 0.0:+.{digits}f}'


def worsening(arc, difference):
    return (-difference if arc['early'] else difference) + 0.0


def extreme(row, found):
    return (signed(row[3]), row[0][0], row[0][1]) if found else ('none', '-', '-')


def ranked_side(kind):
    for title, word in RANKED:
        if word == 'edge' and kind.split()[0].endswith('_edge') and 'transition' not in kind:
            return title
        if kind.startswith(word + '_'):
            return title
    return None


def compare_model(model, reference, new, threshold, folder):
    folder.mkdir(parents=True, exist_ok=True)

    # ports
    names = list(reference['ports']) + [port for port in new['ports'] if port not in reference['ports']]
    common = [port for port in names if port in reference['ports'] and port in new['ports']]
    reference_only = [port for port in names if port not in new['ports']]
    new_only = [port for port in names if port not in reference['ports']]
    direction_changes = []
    capacitance_changes = []
    with open(folder / 'ports.tsv', 'w') as out:
        out.write('port\treference_direction\tnew_direction\treference_capacitance_pf\tnew_capacitance_pf\t'
                  'difference_pf\tstatus\n')
        for port in names:
            old = reference['ports'].get(port)
            now = new['ports'].get(port)
            status = []
            difference = None
            if old is None:
                status.append('new only')
            elif now is None:
                status.append('reference only')
            else:
                if old['direction'] != now['direction']:
                    status.append('direction changed')
                    direction_changes.append(port)
                if old['capacitance'] is not None and now['capacitance'] is not None:
                    difference = now['capacitance'] - old['capacitance']
                if old['capacitance'] != now['capacitance']:
                    status.append('capacitance changed')
                    capacitance_changes.append((difference, port))
            out.write(f'{port}\t{old["direction"] if old else "-"}\t{now["direction"] if now else "-"}\t'
                      f'{figure(old and old["capacitance"], 4)}\t{figure(now and now["capacitance"], 4)}\t'
                      f'{signed(difference, 4)}\t{", ".join(status) or "same"}\n')

    # arcs
    keys = list(reference['arcs']) + [key for key in new['arcs'] if key not in reference['arcs']]
    rows = []
    with open(folder / 'arcs.tsv', 'w') as out:
        out.write('port\trelated_pin\tarc\treference_worst_ns\tnew_worst_ns\tdifference_ns\t'
                  'reference_first_ns\tnew_first_ns\tfirst_difference_ns\ttables\tstatus\n')
        for key in keys:
            old = reference['arcs'].get(key)
            now = new['arcs'].get(key)
            status = []
            difference = first_difference = None
            if old is None:
                status.append('new only')
            elif now is None:
                status.append('reference only')
            else:
                difference = now['worst'] - old['worst']
                first_difference = now['first'] - old['first']
                if old['point'] != now['point']:
                    status.append('first point at another index')
                if old['sense'] != now['sense']:
                    status.append(f'sense {old["sense"]} to {now["sense"]}')
                if old['tables'] != now['tables']:
                    status.append(f'tables {old["tables"]} to {now["tables"]}')
                rows.append((key, old, now, difference, first_difference))
            port, related, kind = key
            out.write(f'{port}\t{related}\t{kind}\t{figure(old and old["worst"])}\t{figure(now and now["worst"])}\t'
                      f'{signed(difference)}\t{figure(old and old["first"])}\t{figure(now and now["first"])}\t'
                      f'{signed(first_difference)}\t{(old or now)["tables"]}\t{", ".join(status) or "compared"}\n')
    if not rows:
        raise ModelError(f'{model}: no arc is in both models')
    arcs_reference_only = [key for key in keys if key not in new['arcs']]
    arcs_new_only = [key for key in keys if key not in reference['arcs']]

    # summary per arc kind
    kinds = []
    for key, *_ in rows:
        if key[2] not in kinds:
            kinds.append(key[2])
    summary = [('ports_compared', '-', str(len(common)), '-', '-'),
               ('ports_reference_only', '-', str(len(reference_only)), ','.join(reference_only) or '-', '-'),
               ('ports_new_only', '-', str(len(new_only)), ','.join(new_only) or '-', '-'),
               ('direction_changes', '-', str(len(direction_changes)), ','.join(direction_changes) or '-', '-')]
    summary.append(('capacitance_changes', '-', str(len(capacitance_changes)), '-', '-'))
    known = [change for change in capacitance_changes if change[0] is not None]
    if known:
        largest = max(known, key=lambda change: abs(change[0]))
        summary.append(('capacitance_largest_change_pf', '-', signed(largest[0], 4), largest[1], '-'))
    summary += [('arcs_compared', '-', str(len(rows)), '-', '-'),
                ('arcs_reference_only', '-', str(len(arcs_reference_only)),
                 ','.join(f'{port}:{related}:{kind}' for port, related, kind in arcs_reference_only) or '-', '-'),
                ('arcs_new_only', '-', str(len(arcs_new_only)),
                 ','.join(f'{port}:{related}:{kind}' for port, related, kind in arcs_new_only) or '-', '-')]
    worse_total = 0
    worse_by_kind = {}
    for kind in kinds:
        group = [row for row in rows if row[0][2] == kind]
        rise = max(group, key=lambda row: row[3])
        fall = min(group, key=lambda row: row[3])
        worse = [row for row in group if worsening(row[1], row[3]) > threshold]
        worse_first = [row for row in group if worsening(row[1], row[4]) > threshold]
        worse_total += len(worse)
        if worse:
            worse_by_kind[kind] = len(worse)
        summary += [('largest_increase_ns', kind, *extreme(rise, rise[3] > 0)),
                    ('largest_decrease_ns', kind, *extreme(fall, fall[3] < 0)),
                    ('worse_over_threshold', kind, str(len(worse)), '-', '-'),
                    ('first_point_worse_over_threshold', kind, str(len(worse_first)), '-', '-')]
    with open(folder / 'summary.tsv', 'w') as out:
        out.write('item\tarc\tvalue\tport\trelated_pin\n')
        out.write(f'threshold_ns\t-\t{threshold:.3f}\t-\t-\n')
        for item in summary:
            out.write('\t'.join(item) + '\n')

    worst = max(rows, key=lambda row: worsening(row[1], row[3]))
    worst_change = worsening(worst[1], worst[3])
    line = (f'{model}: {len(common)} ports compared, {len(reference_only)} only in the reference, {len(new_only)} only '
            f'in the new set, {len(direction_changes)} direction and {len(capacitance_changes)} capacitance changes, '
            f'{len(rows)} arcs compared ({len(arcs_reference_only)}/{len(arcs_new_only)} on one side), '
            f'{worse_total} worse by over {threshold * 1000:.0f} ps')
    if worse_by_kind:
        line += ' (' + ', '.join(f'{kind} {count}' for kind, count in worse_by_kind.items()) + ')'
    if worst_change > 0:
        line += f', worst {worst[0][2]} {signed(worst_change)} ns at {worst[0][0]} from {worst[0][1]}'
    else:
        line += ', no arc worse'
    return line, rows


def main():
    parser = argparse.ArgumentParser(description='compare the timing models of two hand-over sets')
    parser.add_argument('--reference', required=True, type=Path)
    parser.add_argument('--models', required=True, type=Path)
    parser.add_argument('--out', required=True, type=Path)
    parser.add_argument('--threshold', type=float, default=0.020, help='worsening counted, in ns')
    parser.add_argument('--top', type=int, default=5)
    args = parser.parse_args()

    (args.out / 'summary.txt').unlink(missing_ok=True)
    try:
        for side in (args.reference, args.models):
            if not side.is_dir():
                raise ModelError(f'hand-over folder {side} does not exist')
        missing = [f'{side}/{DESIGN}_{model}.lib' for side in (args.reference, args.models) for model in MODELS
                   if not (side / f'{DESIGN}_{model}.lib').is_file()]
        if missing:
            raise ModelError(f'model missing: {", ".join(missing)}')
        lines = []
        ranked = {title: [] for title, _ in RANKED}
        for model in MODELS:
            reference = read_model(args.reference / f'{DESIGN}_{model}.lib')
            new = read_model(args.models / f'{DESIGN}_{model}.lib')
            if reference['cell'] != new['cell']:
                raise ModelError(f'{model}: cell {reference["cell"]} in the reference, {new["cell"]} in the new set')
            line, rows = compare_model(model, reference, new, args.threshold, args.out / model)
            lines.append(line)
            for key, old, now, difference, _ in rows:
                side = ranked_side(key[2])
                if side:
                    ranked[side].append((worsening(old, difference), model, key, old, now))
    except ModelError as error:
        print(f'compare_models: FAIL: {error}', file=sys.stderr)
        return 1

    extra = sorted(path.name for side in (args.reference, args.models) for path in side.glob(f'{DESIGN}_*.lib')
                   if path.stem[len(DESIGN) + 1:] not in MODELS)
    if extra:
        lines.append(f'not compared: {", ".join(extra)}')
    for title, entries in ranked.items():
        worse = sorted((entry for entry in entries if entry[0] > 0), key=lambda entry: -entry[0])
        lines.append(f'largest {title} worsenings of {len(entries)} arcs:')
        for change, model, (port, related, kind), old, now in worse[:args.top]:
            lines.append(f'  {model} {port} from {related} {kind}: {old["worst"]:.5f} to {now["worst"]:.5f} ns, '
                         f'worse by {signed(change)} ns')
        if not worse:
            lines.append('  none worse')
    text = '\n'.join(lines) + '\n'
    (args.out / 'summary.txt').write_text(text)
    print(text, end='')
    print(f'compare_models: {len(MODELS)} models compared, tables in {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
