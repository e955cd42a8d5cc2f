import re
import sys
from functools import partial
from pathlib import Path


def section(text, name):
    start = text.index(f"\n{name} ")
    end = text.index(f"\nEND {name}", start)
    return start, end


def flipped_macro(text):
    pattern = re.compile(r"(- \S*u_jtb_q0.u_sram RM_IHPSG13_1P_2048x64_c2_bm_bist\s+\+ \w+ \( -?\d+ -?\d+ \) )FS")
    damaged, count = pattern.subn(r"\1N", text, count=1)
    assert count == 1, "u_jtb_q0 not found"
    return damaged, "orient u_jtb_q0"


def cell_in_halo(text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    macro = re.search(r"- \S*u_idx_far.u_sram \S+\s+\+ \w+ \( (-?\d+) (-?\d+) \)", text)
    x = int(macro.group(1)) + 100 * units
    y = int(macro.group(2)) - 10 * units
    start, end = section(text, "COMPONENTS")
    cell = re.compile(r"(- \S+ sg13g2_\w+\s+\+ PLACED \( )-?\d+ -?\d+( \))")
    body, count = cell.subn(rf"\g<1>{x} {y}\g<2>", text[start:end], count=1)
    assert count == 1, "no placed cell found"
    return text[:start] + body + text[end:], "halos"


def pin_on_wrong_layer(text):
    start, end = section(text, "PINS")
    pin = re.compile(r"(- tdm_rx_data\[0\] [^;]*?LAYER )Metal3")
    body, count = pin.subn(r"\1Metal4", text[start:end], count=1)
    assert count == 1, "pin tdm_rx_data[0] on Metal3 not found"
    return text[:start] + body + text[end:], "pins"


def broken_chain(text):
    start, end = section(text, "NETS")
    link = re.compile(r" \( \S+ SCD \)")
    body, count = link.subn("", text[start:end], count=1)
    assert count == 1, "no scan data pin found"
    return text[:start] + body + text[end:], "scan chains"


def loose_scan_enable(text):
    start, end = section(text, "NETS")
    link = re.compile(r" \( \S+ SCE \)")
    body, count = link.subn("", text[start:end], count=1)
    assert count == 1, "no scan enable pin found"
    return text[:start] + body + text[end:], "scan enable"


# a scan flop of a chain named as a spare (under a number that no cluster of the flow takes), with
# its scan enable on a tie but its clock live, is still held to the scan rules
def spare_by_name(text):
    start, end = section(text, "COMPONENTS")
    flop = re.search(r"- ((?!spare_)\S+) sg13g2_sdfrbpq_1 ", text[start:end])
    assert flop, "no scan flop found"
    name = re.escape(flop.group(1))
    text = text[:start] + text[start:end].replace(f"- {flop.group(1)} ", "- spare_999_flop ", 1) + text[end:]
    start, end = section(text, "NETS")
    body, count = re.subn(rf"\( {name} (\S+) \)", r"( spare_999_flop \1 )", text[start:end])
    assert count > 0, "scan flop on no net"
    body, count = re.subn(r" \( spare_999_flop SCE \)", "", body, count=1)
    assert count == 1, "scan flop without a scan enable"
    body, count = re.subn(r"(\( \S+ L_(LO|HI) \))", r"\1 ( spare_999_flop SCE )", body, count=1)
    assert count == 1, "no tie net found"
    return text[:start] + body + text[end:], "scan enable"


def other_outline(text):
    area = re.compile(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;")
    match = area.search(text)
    assert match, "DIEAREA not found"
    width = int(match.group(1)) + 960
    return text[:match.start()] + f"DIEAREA ( 0 0 ) ( {width} {match.group(2)} ) ;" + text[match.end():], "die"


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        for line in Path(lef).read_text().splitlines():
            macro = re.match(r"\s*MACRO (\S+)", line)
            if macro:
                name = macro.group(1)
            size = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if size and name:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
                name = None
    assert sizes, "no macro size in the LEF files"
    return sizes


# the die 5 % taller: outside the slot of a block that has one, else off the planned aspect
def stretched_die(text, block):
    area = re.compile(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;")
    match = area.search(text)
    assert match, "DIEAREA not found"
    height = round(int(match.group(2)) * 1.05)
    settings = Path("flow/blocks") / f"{block}.tcl"
    expect = "slot" if re.search(r"^set slot ", settings.read_text(), re.MULTILINE) else "outline"
    return text[:match.start()] + f"DIEAREA ( 0 0 ) ( {match.group(1)} {height} ) ;" + text[match.end():], expect


# the north-row macro nearest the north pins moved until one of its edges stands at their middle,
# so that it covers half of them and splits the north channel
def moved_macro(text, sizes):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text)
    die_width, die_height = int(die.group(1)), int(die.group(2))
    start, end = section(text, "PINS")
    pin = re.compile(r"- \S+ \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER \S+ "
                     r"\( -?\d+ -?\d+ \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;")
    north = sorted(int(m.group(3)) for m in pin.finditer(text[start:end])
                   if int(m.group(4)) + int(m.group(2)) == die_height)
    assert north, "no pin on the north edge"
    middle = north[len(north) // 2]
    start, end = section(text, "COMPONENTS")
    component = re.compile(r"(- (\S+) (RM_\S+) \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) \w+ ;)")
    macros = []
    for m in component.finditer(text, start, end):
        width, height = (round(value * units) for value in sizes[m.group(3)])
        macros.append((m, int(m.group(4)), int(m.group(5)) + height, width))
    assert macros, "no macro found"
    top = max(macro[2] for macro in macros)
    row = [macro for macro in macros if macro[2] == top]
    m, x, _, width = min(row, key=lambda macro: abs(macro[1] + macro[3] / 2 - middle))
    x = middle - width if x + width / 2 < middle else middle
    pitch = round(0.48 * units)
    x = x // pitch * pitch
    assert 0 <= x and x + width <= die_width, f"{m.group(2)} would leave the die"
    moved = f"{m.group(1)}{x} {m.group(5)}{m.group(6)}"
    return text[:m.start()] + moved + text[m.end():], "pin groups"


def main():
    source = Path(sys.argv[1]).read_text()
    folder = Path(sys.argv[2])
    block = sys.argv[3]
    sizes = macro_sizes(sys.argv[4:])
    folder.mkdir(parents=True, exist_ok=True)
    for damage in (other_outline, flipped_macro, cell_in_halo, pin_on_wrong_layer, broken_chain, loose_scan_enable,
                   spare_by_name, partial(stretched_die, block=block), partial(moved_macro, sizes=sizes)):
        name = getattr(damage, "func", damage).__name__
        text, expect = damage(source)
        (folder / f"{name}.def").write_text(text)
        (folder / f"{name}.expect").write_text(expect + "\n")


if __name__ == "__main__":
    main()
