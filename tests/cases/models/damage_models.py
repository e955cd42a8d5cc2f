#!/usr/bin/env python3
import shutil
import sys
from pathlib import Path

DESIGN = 'cording_scc'
MODEL = f'{DESIGN}_slow_func.lib'
PIN = 'm_axis_tready'


# a folder of links to the set's timing models, less the one named
def linked_models(source, target, leave_out=None):
    target.mkdir(parents=True)
    for path in sorted(source.glob(f'{DESIGN}_*.lib')):
        if path.name != leave_out:
            (target / path.name).symlink_to(path.resolve())


def write_case(source, case, expect, damaged_side, text):
    for side in ('reference', 'models'):
        linked_models(source, case / side, MODEL if side == damaged_side else None)
    (case / damaged_side / MODEL).write_text(text)
    (case / 'expect').write_text(expect + '\n')


def group_end(text, start):
    depth = 0
    for at in range(text.index('{', start), len(text)):
        if text[at] == '{':
            depth += 1
        elif text[at] == '}':
            depth -= 1
            if depth == 0:
                return at + 1
    sys.exit(f'damage_models: unbalanced group at offset {start} of {MODEL}')


def pin_start(text):
    at = text.find(f'pin("{PIN}") {{')
    if at < 0:
        sys.exit(f'damage_models: no pin {PIN} in {MODEL}')
    return at


def main():
    source, out = Path(sys.argv[1]), Path(sys.argv[2])
    if not (source / MODEL).is_file():
        sys.exit(f'damage_models: no {MODEL} in {source}')
    shutil.rmtree(out, ignore_errors=True)
    text = (source / MODEL).read_text()

    # the fast shift model left out of the new set
    case = out / 'model_missing'
    linked_models(source, case / 'reference')
    linked_models(source, case / 'models', f'{DESIGN}_fast_shift.lib')
    (case / 'expect').write_text(f'model missing: {case / "models" / (DESIGN + "_fast_shift.lib")}\n')

    # the last row of the pin's first setup table dropped
    start = text.index('timing_type : setup_rising;', pin_start(text))
    values = text.index('values(', start)
    last_row = text.rindex(',\\\n', values, text.index(');', values))
    damaged = text[:last_row] + text[text.index(');', values):]
    write_case(source, out / 'table_truncated',
               f'rise_constraint of pin {PIN}: values give 6 rows of 7, the index 7 rows of 7', 'models', damaged)

    # the file cut inside the pin, as a full disk would leave it
    damaged = text[:text.index('timing_type : hold_rising;', pin_start(text))]
    write_case(source, out / 'file_cut',
               f'(in cell(cording_scc) pin({PIN}) timing()): file ends inside timing()', 'models', damaged)

    # a direction without its value
    at = text.index('direction : input;', pin_start(text))
    damaged = text[:at] + 'direction : ;' + text[at + len('direction : input;'):]
    write_case(source, out / 'pin_garbled',
               f'(in cell(cording_scc) pin({PIN})): attribute direction has no value', 'models', damaged)

    # the reference's library without its cell
    cell = text.index('cell ("cording_scc")')
    damaged = text[:cell] + text[group_end(text, cell):]
    write_case(source, out / 'no_cell', f'{MODEL}: no cell', 'reference', damaged)

    # every timing group removed
    pieces = []
    at = 0
    while (found := text.find('timing() {', at)) >= 0:
        pieces.append(text[at:found])
        at = group_end(text, found)
    pieces.append(text[at:])
    write_case(source, out / 'no_arc', f'{MODEL}: cell cording_scc has no timing arc', 'models', ''.join(pieces))


if __name__ == '__main__':
    main()
