#!/usr/bin/env python3
import argparse
import collections
import re
import struct
import sys
import zlib

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?)(?:;|$)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER|UNPLACED)(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?")


def components(path):
    found = {}
    inside = False
    pending = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            pending = line if pending is None else pending + line
            if ";" not in line:
                continue
            match = COMPONENT.match(pending)
            if not match:
                sys.exit(f"compare_placement: FAIL (unparsed component in {path}: {pending.strip()[:80]})")
            name, master, rest = match.groups()
            placement = PLACEMENT.search(rest)
            found[name] = (master, placement.groups() if placement else None)
            pending = None
    if not found:
        sys.exit(f"compare_placement: FAIL (no components in {path})")
    return found


def picture(path, die, macros, others, spares, width=800):
    scale = width / die[0]
    height = int(die[1] * scale) + 1
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def box(x0, y0, x1, y1, colour):
        for row in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
            line = pixels[height - 1 - row]
            for column in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
                line[column] = colour

    for x0, y0, x1, y1 in macros:
        box(x0, y0, x1, y1, (150, 150, 150))
    for x, y in others:
        box(x, y, x, y, (190, 210, 240))
    for x, y in spares:
        box(x - 6, y - 6, x + 6, y + 6, (200, 30, 30))
    raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_def")
    parser.add_argument("spares_def")
    parser.add_argument("--clusters", help="cluster list written by add_spare_cells")
    parser.add_argument("--picture")
    args = parser.parse_args()

    before = components(args.start_def)
    after = components(args.spares_def)
    kept = {name: entry for name, entry in before.items() if not entry[0].startswith("sg13g2_fill")}
    misses = []
    for name, entry in kept.items():
        if name not in after:
            misses.append(f"{name} is gone")
        elif after[name] != entry:
            misses.append(f"{name} {entry} became {after[name]}")
    added = {name: entry for name, entry in after.items() if name not in kept}
    strays = [name for name in added if not name.startswith("spare_")]
    fill = [name for name, entry in after.items() if entry[0].startswith("sg13g2_fill")]
    masters = collections.Counter(entry[0] for entry in added.values())
    ties = sum(1 for name in added if name.startswith("spare_tie_"))
    print(f"start cells compared: {len(kept)}, moved or changed: {len(misses)}")
    for line in misses[:10]:
        print(f"  {line}")
    print(f"added: {len(added)} ({len(added) - ties} spare gates, {ties} ties), not named spare_: {len(strays)}, fill left: {len(fill)}")
    for master, count in sorted(masters.items()):
        print(f"  {master:20} {count:5d}")

    if args.picture:
        units = 1000
        text = open(args.spares_def).read(20000)
        die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
        die = (int(die.group(1)) / units, int(die.group(2)) / units)
        macros = []
        for name, (master, placement) in after.items():
            if master.startswith("RM_IHPSG13"):
                size = {"2048": (784.48, 626.70), "1024": (784.48, 336.46), "512x": (784.48, 191.34)}
                width, height = next(value for key, value in size.items() if key in master)
                x, y = int(placement[1]) / units, int(placement[2]) / units
                macros.append((x, y, x + width, y + height))
        others = [(int(p[1]) / units, int(p[2]) / units) for name, (master, p) in kept.items()
                  if p and p[1] and not master.startswith("RM_")]
        spots = []
        for line in open(args.clusters).read().splitlines()[1:]:
            number, x, y, count = line.split("\t")
            spots.append((float(x), float(y)))
        picture(args.picture, die, macros, others, spots)
        print(f"picture: {args.picture}, {len(spots)} clusters")

    if misses or strays or fill:
        print("compare_placement: FAIL")
        sys.exit(1)
    print("compare_placement: PASS")


if __name__ == "__main__":
    main()
