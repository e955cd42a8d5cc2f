#!/usr/bin/env python3
import re
import shutil
import sys
from pathlib import Path

MODEL = 'cording_scc_fast_func.lib'


# a hand-over folder of links to the real one, less the files named
def linked_copy(source, target, leave_out=()):
    target.mkdir(parents=True)
    for path in source.rglob('*'):
        if path.is_file() and path.relative_to(source).as_posix() not in leave_out:
            link = target / path.relative_to(source)
            link.parent.mkdir(parents=True, exist_ok=True)
            link.symlink_to(path.resolve())


# every value of one timing group of one pin moved by an offset in ns
def shift_group(text, pin, group, offset):
    start = text.index(f'pin("{pin}") {{')
    at = text.index(f'timing_type : {group};', start)
    end = text.index('timing() {', at) if 'timing() {' in text[at:at + 4000] else text.index('pin(', at)
    block = text[at:end]
    shifted = re.sub(r'values\(([^;]*)\);', lambda match: 'values(' + re.sub(
        r'-?\d+\.\d+', lambda number: f'{float(number.group()) + offset:.5f}', match.group(1)) + ');', block)
    if shifted == block:
        sys.exit(f'make_cases: no values in the {group} group of {pin}')
    return text[:at] + shifted + text[end:]


# the least period of one clock, both edges, set from its old value
def set_least_period(text, clock, value):
    pattern = (rf'(related_pin : "{clock}";\s*timing_type : minimum_period;\s*rise_constraint\(scalar\) \{{\s*values\(")'
               r'([-\d.]+)("\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\(")([-\d.]+)')
    text, count = re.subn(pattern, lambda match: f'{match.group(1)}{value(float(match.group(2))):.5f}{match.group(3)}'
                                                 f'{value(float(match.group(4))):.5f}', text)
    if count != 1:
        sys.exit(f'make_cases: found {count} least periods of {clock} in {MODEL}')
    return text


def write_case(folder, expect):
    (folder / 'expect').write_text(expect + '\n')


def main():
    handover, flat, out = (Path(argument) for argument in sys.argv[1:4])
    flat_table = flat / 'fast_func' / 'flat.tsv'
    if not (handover / MODEL).is_file() or not flat_table.is_file():
        sys.exit(f'make_cases: needs {handover / MODEL} and {flat_table} from a run of the check')
    shutil.rmtree(out, ignore_errors=True)

    # the hold requirement of one input made 0.1 ns smaller, which would hide hold misses at the top
    case = out / 'arc_edited'
    linked_copy(handover, case / 'handover', leave_out=(MODEL,))
    text = shift_group((handover / MODEL).read_text(), 'tdm_rx_valid', 'hold_rising', -0.1)
    (case / 'handover' / MODEL).write_text(text)
    (case / 'flat' / 'fast_func').mkdir(parents=True)
    shutil.copy(flat_table, case / 'flat' / 'fast_func')
    write_case(case, 'MISS  fast:func tdm_rx_valid hold')

    # reg_clk's least period raised over the 23.25 ns of the functional modes
    case = out / 'period_over'
    linked_copy(handover, case / 'handover', leave_out=(MODEL,))
    text = set_least_period((handover / MODEL).read_text(), 'reg_clk', lambda old: 24.0)
    (case / 'handover' / MODEL).write_text(text)
    (case / 'flat' / 'fast_func').mkdir(parents=True)
    shutil.copy(flat_table, case / 'flat' / 'fast_func')
    write_case(case, "MISS  fast:func reg_clk period: the model's least period 24.0000 ns is over the clock's 23.2500 ns")

    # clk's least period lowered by 0.1 ns, below what its half-cycle paths into the macros need
    case = out / 'period_low'
    linked_copy(handover, case / 'handover', leave_out=(MODEL,))
    text = set_least_period((handover / MODEL).read_text(), 'clk', lambda old: old - 0.1)
    (case / 'handover' / MODEL).write_text(text)
    (case / 'flat' / 'fast_func').mkdir(parents=True)
    shutil.copy(flat_table, case / 'flat' / 'fast_func')
    write_case(case, 'MISS  fast:func clk period: flat')

    case = out / 'missing_model'
    linked_copy(handover, case / 'handover', leave_out=(MODEL,))
    (case / 'flat' / 'fast_func').mkdir(parents=True)
    shutil.copy(flat_table, case / 'flat' / 'fast_func')
    write_case(case, 'missing file')

    # the flat side's table with one figure garbled, and with one port left out
    lines = flat_table.read_text().splitlines(keepends=True)
    for name, edited, expect in (
            ('unparsed_report', lines[:3] + [lines[3].replace('\t', ' ', 2)] + lines[4:], 'unparsed line'),
            ('no_figure', lines[:5] + lines[6:], 'no figure')):
        case = out / name
        linked_copy(handover, case / 'handover')
        (case / 'flat' / 'fast_func').mkdir(parents=True)
        (case / 'flat' / 'fast_func' / 'flat.tsv').write_text(''.join(edited))
        write_case(case, expect)

    # the fast corner's SPEF with one port net's port renamed, and with one port net left out:
    # the check cannot join the port nets to the wrapper and must stop
    spef_name = 'parasitics/cording_scc_fast_1p32V_m40C.spef'
    spef = (handover / spef_name).read_text()
    start = spef.index('*D_NET')
    match = re.search(r'^\*P (\S+) ', spef[start:], re.M)
    if not match:
        sys.exit(f'make_cases: no port in {spef_name}')
    net_start = spef.rindex('*D_NET', 0, start + match.start())
    net_end = spef.index('*END', net_start) + len('*END\n')
    renamed = spef[:start + match.start()] + '*P no_such_port ' + spef[start + match.end():]
    for name, text, expect in (('spef_unknown_port', renamed, 'has no place in the wrapper'),
                               ('spef_port_net_missing', spef[:net_start] + spef[net_end:], 'no net for the ports')):
        case = out / name
        linked_copy(handover, case / 'handover', leave_out=(spef_name,))
        (case / 'handover' / spef_name).write_text(text)
        (case / 'flat' / 'fast_func').mkdir(parents=True)
        shutil.copy(flat_table, case / 'flat' / 'fast_func')
        write_case(case, expect)


if __name__ == '__main__':
    main()
