"""Runs the metal change's two checks on small layouts written here: each good case must pass
and each damaged case must fail with its own message."""
import os
import subprocess
import sys

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
OUT = sys.argv[1]
LAYERS = sys.argv[2]

DEF_HEAD = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
"""
COMPONENTS = """COMPONENTS 2 ;
    - u1 sg13g2_inv_1 + PLACED ( 1000 1000 ) N ;
    - u2 sg13g2_inv_1 + PLACED ( {x} 1000 ) N ;
END COMPONENTS
"""
NETS = """NETS {count} ;
    - n1 ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED Metal2 ( 1500 1200 ) ( {end} * ) ;
{n2}END NETS
END DESIGN
"""
N2 = """    - n2 ( u2 Y ) + USE SIGNAL
      + ROUTED Metal3 ( 5500 1200 ) ( {end} * ) ;
"""


def write_def(path, x=5000, n1_end=5500, n2_end=9000, with_n2=True):
    n2 = N2.format(end=n2_end) if with_n2 else ""
    with open(path, "w") as handle:
        handle.write(DEF_HEAD + COMPONENTS.format(x=x) + NETS.format(count=2 if with_n2 else 1, end=n1_end, n2=n2))


def write_gds(path, x=5.0, wire_end=5.5, extra_cont=False):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("INV")
    cell.shapes(layout.layer(1, 0)).insert(db.DBox(0, 0, 1.0, 2.0))
    cell.shapes(layout.layer(6, 0)).insert(db.DBox(0.2, 0.2, 0.36, 0.36))
    cell.shapes(layout.layer(8, 0)).insert(db.DBox(0, 0, 1.0, 0.3))
    top = layout.create_cell("tiny")
    for place in (1.0, x):
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(place, 1.0)))
    top.shapes(layout.layer(10, 0)).insert(db.DBox(1.5, 1.1, wire_end, 1.3))
    if extra_cont:
        top.shapes(layout.layer(6, 0)).insert(db.DBox(8.0, 8.0, 8.16, 8.16))
    layout.write(path)


def run(name, command, must_pass, message=""):
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    with open(os.path.join(OUT, name + ".log"), "w") as handle:
        handle.write(output)
    if must_pass and result.returncode == 0 and "PASS" in output:
        print(f"selftest: {name} passes as it must")
        return True
    if not must_pass and result.returncode != 0 and message in output:
        print(f"selftest: {name} fails as it must ({message})")
        return True
    print(f"selftest: {name} went wrong (exit {result.returncode}), see {OUT}/{name}.log")
    return False


def main():
    os.makedirs(OUT, exist_ok=True)
    nets = os.path.join(OUT, "nets.txt")
    with open(nets, "w") as handle:
        handle.write("# changed nets\nn1\n")
    start = os.path.join(OUT, "start.def")
    write_def(start)
    check = [sys.executable, os.path.join(ROOT, "scripts/check_metal_change.py"), "--start", start, "--nets", nets]
    cases = {
        "def_rewired": (dict(n1_end=7500), True, ""),
        "def_moved": (dict(x=6000), False, "COMPONENTS differs"),
        "def_other_net": (dict(n2_end=9500), False, "nets outside the change differ"),
        "def_net_gone": (dict(with_n2=False), False, "nets of the start are gone"),
    }
    good = True
    for name, (changes, must_pass, message) in cases.items():
        final = os.path.join(OUT, name + ".def")
        write_def(final, **changes)
        good &= run(name, check + ["--final", final, "--report", os.path.join(OUT, name + ".tsv")], must_pass, message)

    old_gds = os.path.join(OUT, "start.gds")
    write_gds(old_gds)
    masks = [sys.executable, os.path.join(ROOT, "scripts/mask_diff.py"), "--old", old_gds, "--layers", LAYERS]
    cases = {
        "gds_metal": (dict(wire_end=7.5), True, ""),
        "gds_moved": (dict(x=6.0), False, "layers other than metal and via differ"),
        "gds_cont": (dict(wire_end=7.5, extra_cont=True), False, "Cont.drawing"),
        "gds_same": (dict(), False, "no layer differs"),
    }
    for name, (changes, must_pass, message) in cases.items():
        new_gds = os.path.join(OUT, name + ".gds")
        write_gds(new_gds, **changes)
        good &= run(name, masks + ["--new", new_gds, "--out", os.path.join(OUT, name + ".txt")], must_pass, message)
    if not good:
        print("selftest: FAIL")
        sys.exit(1)
    print("selftest: PASS")


if __name__ == "__main__":
    main()
