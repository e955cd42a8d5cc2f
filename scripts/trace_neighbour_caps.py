#!/usr/bin/env python3
"""Share of each neighbour net in the change of the extracted capacitance of named nets.

  trace_neighbour_caps.py OLD.def NEW.def NET... --work DIR [--within UM] [--jobs N] [--listed FILE]

The neighbours are the nets whose wires near the named nets differ between the layouts
(trace_wires.py near). Both layouts are extracted, then the new one with every neighbour's
route put back to the old one's, then with each neighbour's alone. A neighbour's share is
the new capacitance less that of the copy with its route put back. With --listed (the nets
that a change routed again on purpose, one a line), the neighbours are also put back by group:
new nets, removed nets, listed nets and the nets that the router moved on its own.
"""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import trace_wires  # noqa: E402

SCRIPTS = Path(__file__).resolve().parent


def changed_neighbours(old, new, nets, within):
    reach = round(within * 1000)
    windows = []
    for layout in (old, new):
        for name in nets:
            for layer, x1, y1, x2, y2 in trace_wires.shapes(layout[name]):
                for near_layer in trace_wires.adjacent(layer):
                    windows.append((near_layer, x1 - reach, y1 - reach, x2 + reach, y2 + reach))
    by_layer = {}
    for window in windows:
        by_layer.setdefault(window[0], []).append(window)
    found = set()
    for layout in (old, new):
        for name, net in layout.items():
            if name in nets or name in found:
                continue
            if name in old and name in new and old[name].text == new[name].text:
                continue
            if any(trace_wires.overlaps(shape, window) for shape in trace_wires.shapes(net)
                   for window in by_layer.get(shape[0], [])):
                found.add(name)
    return sorted(found)


def extract(work, tag, layout, nets):
    log = work / f"{tag}.log"
    env = dict(os.environ, TRACE_DEF=str(layout), TRACE_NETS=" ".join(nets))
    command = [os.environ.get("OPENROAD", "openroad"), "-no_splash", "-no_init", "-threads", "1",
               "-exit", str(SCRIPTS / "trace_extract.tcl")]
    with open(log, "w") as handle:
        status = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT).returncode
    caps = {}
    for line in log.read_text().splitlines():
        match = re.match(r"cap (\S+) ([-\d.]+) fF", line)
        if match:
            caps[match.group(1)] = float(match.group(2))
    if status != 0 or set(caps) != set(nets):
        sys.exit(f"trace_neighbour_caps: extraction {tag} failed, see {log}")
    return caps


def reverted(args, work, tag, names):
    layout = work / f"{tag}.def"
    command = [sys.executable, str(SCRIPTS / "trace_wires.py"), "revert", args.old, args.new, str(layout), *names]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    caps = extract(work, tag, layout, args.nets)
    layout.unlink()
    return caps


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("nets", nargs="+")
    parser.add_argument("--work", required=True)
    parser.add_argument("--within", type=float, default=3.0)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--listed")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    old = trace_wires.read_def(args.old)
    new = trace_wires.read_def(args.new)
    for name in args.nets:
        if name not in old or name not in new:
            sys.exit(f"trace_neighbour_caps: {name} is not in both layouts")
        if old[name].text != new[name].text:
            print(f"note: {name} itself is routed differently in the two layouts")
    neighbours = changed_neighbours(old, new, args.nets, args.within)
    print(f"neighbours within {args.within} um whose wires differ: {len(neighbours)}")

    def state(name):
        return "new" if name not in old else "removed" if name not in new else "rerouted"

    groups = {}
    if args.listed:
        listed = set(Path(args.listed).read_text().split())
        for name in neighbours:
            group = state(name)
            if group == "rerouted":
                group = "rerouted, listed" if name in listed else "rerouted by the router alone"
            groups.setdefault(group, []).append(name)

    tags = {name: "revert_" + re.sub(r"[^A-Za-z0-9_]", "_", name) for name in neighbours}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = {"old": pool.submit(extract, work, "old", args.old, args.nets),
                "new": pool.submit(extract, work, "new", args.new, args.nets),
                "all": pool.submit(reverted, args, work, "revert_all", neighbours)}
        for index, (group, names) in enumerate(sorted(groups.items())):
            jobs[("group", group)] = pool.submit(reverted, args, work, f"revert_group_{index}", names)
        for name in neighbours:
            jobs[name] = pool.submit(reverted, args, work, tags[name], [name])
        caps = {key: job.result() for key, job in jobs.items()}

    width = max(len(name) for name in neighbours)
    print("extracted capacitance, nominal (fF): " + "  ".join(f"{net} old {caps['old'][net]:.4f} new {caps['new'][net]:.4f}"
                                                        f" change {caps['new'][net] - caps['old'][net]:+.4f}" for net in args.nets))
    print("every neighbour put back: " + "  ".join(f"{net} {caps['all'][net]:.4f}" for net in args.nets))
    print(f"{'neighbour':{width}}  state     " + "  ".join(f"{net:>9}" for net in args.nets))
    totals = {net: 0.0 for net in args.nets}
    rows = []
    for name in neighbours:
        shares = {net: caps["new"][net] - caps[name][net] for net in args.nets}
        for net in args.nets:
            totals[net] += shares[net]
        rows.append((name, shares))
    rows.sort(key=lambda row: -sum(abs(value) for value in row[1].values()))
    for name, shares in rows:
        print(f"{name:{width}}  {state(name):8}  " + "  ".join(f"{shares[net]:+9.4f}" for net in args.nets))
    print(f"{'sum of the shares':{width}}            " + "  ".join(f"{totals[net]:+9.4f}" for net in args.nets))
    for group, names in sorted(groups.items()):
        shares = "  ".join(f"{net} {caps['new'][net] - caps[('group', group)][net]:+.4f}" for net in args.nets)
        print(f"group {group}, {len(names)} nets, put back together: {shares}")


if __name__ == "__main__":
    main()
