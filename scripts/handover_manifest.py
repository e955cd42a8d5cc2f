#!/usr/bin/env python3
import argparse
import hashlib
import json
import struct
import subprocess
import sys
from pathlib import Path

CORNER_NAMES = {'slow': 'slow_1p08V_125C', 'typ': 'typ_1p20V_25C', 'fast': 'fast_1p32V_m40C'}
MODE_NAMES = {
    'func': 'functional, aged',
    'func_unaged': 'functional, unaged',
    'shift': 'scan shift, aged',
    'shift_unaged': 'scan shift, unaged',
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b''):
            digest.update(chunk)
    return digest.hexdigest()


# GDS with the dates of the library and of every structure zeroed, so that two streams of
# one layout at different times compare equal
def layout_digest(path):
    digest = hashlib.sha256()
    data = Path(path).read_bytes()
    at = 0
    while at < len(data):
        length, record = struct.unpack('>HH', data[at:at + 4])
        if length < 4:
            digest.update(data[at:])
            break
        chunk = bytearray(data[at:at + length])
        if record in (0x0102, 0x0502):
            chunk[4:] = bytes(length - 4)
        digest.update(chunk)
        at += length
    return digest.hexdigest()


def load_report(path):
    report = json.loads(Path(path).read_text())
    for key in ('name', 'version', 'verdict', 'inputs'):
        if key not in report:
            sys.exit(f'handover_manifest: FAIL ({path} has no {key})')
    return report


# every hand-over file is named here, so that a new file needs a description first
def describe(name, exact_gds):
    stem = name.rsplit('.', 1)[0]
    if name == 'cording_scc.gds':
        if exact_gds:
            return 'GDS of the final layout, the file that sign-off read'
        return 'GDS of the final layout, streamed apart from the one that sign-off read (dates differ)'
    if name == 'cording_scc.lef':
        return 'abstract LEF for the chip top, every used layer blocked over the outline'
    if name == 'cording_scc.v':
        return 'routed netlist'
    if name == 'cording_scc_pg.v':
        return 'routed netlist with supply connections'
    if name == 'cording_scc_clock_nets.csv':
        return 'clock nets above the leaves, with layer and width'
    if name == 'cording_scc_masks.txt':
        return 'GDS layers that differ from the start layout of a metal-only change: the masks that it needs'
    if name == 'checks/check_abstract_pins.log':
        return "log of the comparison of the abstract's PIN blocks with an abstract of the start layout"
    if name.startswith('parasitics/cording_scc_') and name.endswith('.spef'):
        return f'SPEF of the final layout at {stem.split("cording_scc_", 1)[1]}, from sign-off extraction'
    if name.startswith('cording_scc_') and name.endswith('.sdc'):
        mode = stem[len('cording_scc_'):]
        if mode in MODE_NAMES:
            return f'constraints of mode {mode} ({MODE_NAMES[mode]}), with the grade applied, written flat'
    if name.startswith('cording_scc_') and name.endswith('.lib'):
        corner, _, mode = stem[len('cording_scc_'):].partition('_')
        if corner in CORNER_NAMES and mode in MODE_NAMES:
            return f'timing model at {CORNER_NAMES[corner]}, mode {mode}, from sign-off parasitics'
    if name == 'checks/check_abstract.log':
        return 'log of the abstract check (pins, blocked layers, supply pins)'
    if name == 'checks/check_models.log':
        return 'log of the comparison of each timing model with flat timing, with every port over the bound'
    if name == 'checks/check_models_summary.tsv':
        return 'per model: ports compared, worst difference and ports over the bound'
    if name.startswith('checks/models/') and name.endswith('.tsv'):
        corner, _, mode = stem[len('checks/models/'):].partition('_')
        if corner in CORNER_NAMES and mode in MODE_NAMES:
            return f'per port: flat and model slack at {CORNER_NAMES[corner]}, mode {mode}, and their difference'
    if name.startswith('timing/') and name.endswith('.rpt'):
        parts = stem[len('timing/'):].rsplit('_', 1)
        for mode in sorted(MODE_NAMES, key=len, reverse=True):
            if parts[0].startswith(mode + '_'):
                corner = parts[0][len(mode) + 1:]
                return f'sign-off {parts[1]} report, mode {mode}, corner {corner}'
    return None


def check_source(args):
    report = load_report(args.report)
    status = 0
    for path, recorded_as in (item.split('=', 1) if '=' in item else (item, item) for item in args.files):
        recorded = report['inputs'].get(recorded_as)
        if recorded is None:
            print(f'handover_manifest: FAIL (the sign-off run read no {recorded_as})')
            status = 1
        elif sha256(path) == recorded:
            print(f'handover_manifest: {path} is the file that the sign-off run read as {recorded_as}')
        elif path.endswith('.gds') and args.gds_reference and sha256(args.gds_reference) == recorded:
            if layout_digest(path) == layout_digest(args.gds_reference):
                print(f'handover_manifest: {path} holds the layout that the sign-off run read, with other dates')
            else:
                print(f'handover_manifest: FAIL ({path} is not the layout that the sign-off run read)')
                status = 1
        else:
            print(f'handover_manifest: FAIL ({path} is not the file that the sign-off run read as {recorded_as}, '
                  f'sha256 {recorded[:16]})')
            status = 1
    return status


def write(args):
    report = load_report(args.report)
    folder = Path(args.folder)
    commit = subprocess.run(['git', 'rev-parse', 'HEAD'], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(['git', 'status', '--porcelain', '--untracked-files=no'],
                             capture_output=True, text=True, check=True).stdout
    tree = 'clean' if not changes.strip() else f'modified ({len(changes.splitlines())} tracked files changed)'
    run = (f'{args.report} ({report["name"]}, sign-off {report["version"]}, verdict {report["verdict"]}, '
           f'sha256 {sha256(args.report)[:16]})')
    files = sorted(str(path.relative_to(folder)) for path in folder.rglob('*')
                   if path.is_file() and path.name not in ('MANIFEST.tsv', 'MANIFEST.rst'))
    recorded_as = (Path(args.layout) / 'final.gds').as_posix()
    recorded = report['inputs'].get(recorded_as)
    if recorded is None:
        print(f'handover_manifest: FAIL (the sign-off run read no {recorded_as})')
        return 1
    gds = folder / 'cording_scc.gds'
    exact_gds = gds.is_file() and sha256(gds) == recorded
    rows = []
    unknown = []
    for name in files:
        text = describe(name, exact_gds)
        if text is None:
            unknown.append(name)
            continue
        rows.append((name, text, sha256(folder / name)))
    if unknown:
        print(f'handover_manifest: FAIL (no description for {" ".join(unknown)})')
        return 1
    if not rows:
        print(f'handover_manifest: FAIL (no files in {folder})')
        return 1
    with open(folder / 'MANIFEST.tsv', 'w') as handle:
        handle.write('file\tcontents\tcommit\ttree\tsignoff_run\tsha256\n')
        for name, text, digest in rows:
            handle.write('\t'.join((name, text, commit, tree, run, digest)) + '\n')
    print(f'handover_manifest: {len(rows)} files, commit {commit[:12]} ({tree}), sign-off run {run}')
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    source = commands.add_parser('check-source')
    source.add_argument('--report', required=True)
    source.add_argument('--gds-reference', help='a copy of the GDS that sign-off read')
    source.add_argument('files', nargs='+')
    manifest = commands.add_parser('write')
    manifest.add_argument('--report', required=True)
    manifest.add_argument('--layout', required=True, help='the layout folder as the sign-off configuration names it')
    manifest.add_argument('folder')
    args = parser.parse_args()
    return check_source(args) if args.command == 'check-source' else write(args)


if __name__ == '__main__':
    sys.exit(main())
