"""Splices the changed nets' new wiring into the edited layout.

The route stage writes its session's DEF with the held nets taken out; every other net of it
must equal the edited layout's, and each changed net keeps its connections and takes the new
wiring. Anything else stops the splice.
"""
import argparse
import re
import sys


def fail(message):
    print(f"metal_splice: FAIL {message}")
    sys.exit(1)


def nets_section(path):
    text = open(path).read()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not match:
        fail(f"{path} has no NETS section")
    blocks = {}
    order = []
    for block in re.split(r"\n(?=\s*- )", match.group(1).rstrip("\n")):
        head = re.match(r"\s*- (\S+)", block)
        if not head:
            fail(f"{path}: unparsed lines in NETS: {block[:80]!r}")
        blocks[head.group(1)] = block
        order.append(head.group(1))
    return text, match, blocks, order


def connections(block):
    head = block.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edit", required=True, help="DEF of the edited layout, old wires kept")
    parser.add_argument("--routed", required=True, help="DEF of the route session")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--held", required=True, help="nets held as special shapes, written without wires")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = [line.strip() for line in open(args.nets) if line.strip() and not line.startswith("#")]
    if not changed:
        fail(f"{args.nets} names no nets")
    text, match, edit, order = nets_section(args.edit)
    _, _, routed, _ = nets_section(args.routed)

    # DEF escapes brackets in names; the list has them as the database prints them
    for name in changed:
        if name not in edit or name not in routed:
            fail(f"changed net {name} is missing from {'the edit' if name not in edit else 'the route'}")
        if connections(edit[name]) != connections(routed[name]):
            fail(f"changed net {name} has other connections after routing")
        if "+ ROUTED" not in routed[name]:
            fail(f"changed net {name} has no wiring after routing")
    held = {line.strip() for line in open(args.held) if line.strip() and not line.startswith("#")}
    for name in held:
        if name not in routed or "+ ROUTED" in routed[name]:
            fail(f"held net {name} is not in the route's DEF without wires")
    moved = [name for name, block in routed.items()
             if name not in changed and name not in held and edit.get(name) != block]
    if moved:
        fail(f"the router changed {len(moved)} nets that it had to keep, such as {', '.join(moved[:5])}")

    blocks = [routed[name] if name in changed else edit[name] for name in order]
    spliced = text[:match.start(1)] + "\n".join(blocks) + "\n" + text[match.end(1):]
    with open(args.out, "w") as handle:
        handle.write(spliced)
    print(f"metal_splice: {len(changed)} nets take new wiring, {len(edit) - len(changed)} keep theirs")


if __name__ == "__main__":
    main()
