import re

from damage import def_units, fail, layout_file, rewrite

NET = "clknet_0_clk"
SHORTEST_UM = 5.0

path = layout_file("final.def")
dbu = def_units(path)
wire = re.compile(r"^(\s*(?:\+ ROUTED|NEW) )(Metal4|Metal5)( \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)\s*;?\s*)$")
moved = []


def damaged(lines):
    section = None
    inside = False
    for line in lines:
        tokens = line.split()
        if tokens[:1] == ["NETS"]:
            section = "NETS"
        elif tokens[:2] == ["END", "NETS"]:
            section = None
        elif section == "NETS" and tokens[:2] == ["-", NET]:
            inside = True
        if inside and not moved and (match := wire.match(line)):
            x0, y0 = int(match[4]), int(match[5])
            x1 = x0 if match[6] == "*" else int(match[6])
            y1 = y0 if match[7] == "*" else int(match[7])
            length = (abs(x1 - x0) + abs(y1 - y0)) / dbu
            if length >= SHORTEST_UM:
                moved.append(f"{length:.2f} um moved from {match[2]} to Metal3 at ({x0 / dbu:.2f}, {y0 / dbu:.2f})")
                line = f"{match[1]}Metal3{match[3]}"
        if inside and line.rstrip().endswith(";"):
            inside = False
        yield line


with path.open() as handle:
    rewrite(path, damaged(handle))
if not moved:
    fail(f"{NET} has no Metal4 or Metal5 wire of {SHORTEST_UM} um or more in {path}")
print(f"{NET}: {moved[0]}")
