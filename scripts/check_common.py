import hashlib
import json
import os
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# the macros have no fast view at -40 C, so their -55 C view stands in
CORNERS = {
    "slow_1p08V_125C": "slow_1p08V_125C",
    "typ_1p20V_25C": "typ_1p20V_25C",
    "fast_1p32V_m40C": "fast_1p32V_m55C",
}
CORNER_ROLES = {
    "slow_1p08V_125C": "slow",
    "typ_1p20V_25C": "typical",
    "fast_1p32V_m40C": "fast",
}
MODES = ("func", "func_unaged", "shift", "shift_unaged")

# the flow's extraction writes the nominal SPEF for the typical corner and a scaled copy for each other
EXTRACTED_SUFFIX = {"slow": "_slow", "typical": "", "fast": "_fast"}
EXTRACTION_SECONDS = 1800
LISTED_MISSES = 20


class Check:
    def __init__(self, name):
        self.name = name
        self.misses = []
        self.listed = 0

    def figure(self, name, value):
        if isinstance(value, float):
            value = f"{value:.4g}"
        print(f"FIGURE {name} {value}", flush=True)

    def note(self, text):
        print(f"note: {text}", flush=True)

    def miss(self, text):
        self.misses.append(text)
        if len(self.misses) <= LISTED_MISSES:
            print(f"MISS  {text}", flush=True)

    def give_up(self, reason):
        print(f"{self.name}: FAIL ({reason})", flush=True)
        sys.exit(1)

    def finish(self, summary):
        if len(self.misses) > LISTED_MISSES:
            print(f"MISS  ... {len(self.misses) - LISTED_MISSES} more not listed")
        if self.misses:
            print(f"{self.name}: FAIL ({len(self.misses)} misses; {summary})", flush=True)
            sys.exit(1)
        partial = os.environ.get("CHECK_PARTIAL", "")
        if partial:
            print(f"{self.name}: FAIL ({partial}; {summary})", flush=True)
            sys.exit(1)
        print(f"{self.name}: PASS ({summary})", flush=True)
        sys.exit(0)

    def input_file(self, variable, what):
        value = os.environ.get(variable, "")
        if not value:
            self.give_up(f"no {what}: {variable} is not set")
        path = Path(value)
        if not path.is_absolute():
            path = ROOT / path
        if not path.is_file():
            self.give_up(f"no {what}: {value} does not exist")
        return path

    def output_dir(self):
        path = Path(os.environ.get("CHECK_OUT", f"build/checks/{self.name}"))
        if not path.is_absolute():
            path = ROOT / path
        path.mkdir(parents=True, exist_ok=True)
        return path

    def tool(self, variable, what):
        command = shlex.split(os.environ.get(variable, ""))
        if not command:
            self.give_up(f"no {what}: {variable} is empty, tools/tools.mk should set it")
        return command

    def run(self, command, log, timeout, env=None):
        merged = dict(os.environ)
        merged.update(env or {})
        try:
            result = subprocess.run(command, cwd=ROOT, env=merged, timeout=timeout,
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except subprocess.TimeoutExpired:
            self.give_up(f"{Path(command[-1]).name} ran past {timeout} s, log {log}")
        except OSError as error:
            self.give_up(f"{command[0]} could not start: {error}")
        log.write_text(result.stdout)
        return result.returncode, result.stdout


def error_lines(text, count=5):
    return [line.strip() for line in text.splitlines() if "error" in line.lower()][:count]


def read_config(check, path, seen=None):
    seen = seen or set()
    if path in seen:
        check.give_up(f"{path} includes itself")
    seen.add(path)
    try:
        data = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        check.give_up(f"cannot read {path}: {error}")
    modes = list(data.get("mode", []))
    included = data.get("include", [])
    if isinstance(included, str):
        included = [included]
    for name in included:
        modes += read_config(check, ROOT / name, seen)
    return modes


def signoff_modes(check):
    config = check.input_file("CHECK_SIGNOFF_CONFIG", "sign-off configuration")
    modes = {}
    for entry in read_config(check, config):
        sdc = entry.get("sdc", [])
        if isinstance(sdc, str):
            sdc = [sdc]
        modes[entry.get("name", "")] = {"sdc": sdc, "vars": entry.get("vars", {})}
    missing = [mode for mode in MODES if mode not in modes]
    if missing:
        check.give_up(f"{config.name} sets no [[mode]] for {', '.join(missing)}")
    for mode in MODES:
        for sdc in modes[mode]["sdc"]:
            if not (ROOT / sdc).is_file():
                check.give_up(f"mode {mode} names {sdc}, which does not exist")
        if not modes[mode]["sdc"]:
            check.give_up(f"mode {mode} names no SDC file")
    return modes


def tcl_dict(values):
    return " ".join(f"{{{key}}} {{{value}}}" for key, value in values.items())


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def input_path(variable, default):
    path = Path(os.environ.get(variable, "") or default)
    return path if path.is_absolute() else ROOT / path


# Why sign-off's SPEF files cannot serve this layout, or None when they can: the run's report must
# list this very DEF among its inputs, and the run folder must hold a SPEF of every corner.
def signoff_spef_fault(check, digest, spef_dir, report):
    if not report.is_file():
        return f"no sign-off report at {report}"
    try:
        inputs = json.loads(report.read_text())["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        check.give_up(f"cannot read the inputs of sign-off's report {report}: {error}")
    if digest not in [value for key, value in inputs.items() if key.endswith(".def")]:
        return f"sign-off's run {report.parent} read another layout"
    for corner in CORNERS:
        spef = spef_dir / f"{corner}.spef"
        if not spef.is_file() or spef.stat().st_size == 0:
            return f"sign-off's run {report.parent} read this layout but left no {spef.name} in {spef_dir}"
    return None


# The corner parasitics that sign-off reads: its own SPEF where its run read this layout, else
# this layout extracted by the flow's procedure that does as sign-off does. Figures from any
# other extraction would not be sign-off's, so a layout that neither gives fails the check.
def parasitics(check, layout, out_dir):
    digest = file_digest(layout)
    # each block has a sign-off run of its own, so the folder has no default
    if not os.environ.get("CHECK_SPEF_DIR"):
        check.give_up("no sign-off parasitics folder: CHECK_SPEF_DIR is not set, make sets it for the block")
    spef_dir = input_path("CHECK_SPEF_DIR", "")
    report = input_path("CHECK_SIGNOFF_REPORT", spef_dir.parent / "report.json")
    fault = signoff_spef_fault(check, digest, spef_dir, report)
    if fault is None:
        check.note(f"parasitics: sign-off's SPEF of this layout from {spef_dir}")
        return {corner: spef_dir / f"{corner}.spef" for corner in CORNERS}

    folder = out_dir / "extraction"
    spefs = {corner: folder / "parasitics" / f"layout{EXTRACTED_SUFFIX[role]}.spef"
             for corner, role in CORNER_ROLES.items()}
    stamp = folder / "layout.sha256"
    if stamp.is_file() and stamp.read_text().strip() == digest and all(path.is_file() for path in spefs.values()):
        check.note(f"parasitics: {fault}, so this layout was extracted as sign-off does, into {folder}")
        return spefs
    check.note(f"parasitics: {fault}, so this layout is extracted as sign-off does, into {folder}")
    stamp.unlink(missing_ok=True)
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "extract.log"
    status, text = check.run(check.tool("CHECK_PNR", "layout tool") + [str(ROOT / "scripts/check_clock_extract.tcl")],
                             log, EXTRACTION_SECONDS, {"CHECK_DEF": str(layout), "FLOW_OUT": str(folder)})
    if status != 0:
        reason = [line for line in text.splitlines() if line.startswith("FLOW-FAIL")] or error_lines(text)
        for line in reason[:5]:
            print(line)
        check.give_up(f"this layout could not be extracted as sign-off does, see {log}")
    missing = [path.name for path in spefs.values() if not path.is_file() or path.stat().st_size == 0]
    if missing:
        check.give_up(f"the extraction wrote no {', '.join(missing)}, see {log}")
    stamp.write_text(digest + "\n")
    return spefs


def parse_worker(check, text, log):
    result = None
    for line in text.splitlines():
        if line.startswith("RESULT "):
            result = line.split()[1:]
        elif line.startswith("MISS "):
            check.miss(line[5:].strip())
    if result is None:
        for line in error_lines(text):
            print(line)
        check.give_up(f"the timing session gave no result, see {log}")
    return result


# statements of the wanted DEF sections as token lists, and the units
def def_sections(path, wanted):
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            tokens = line.split()
            if not tokens:
                continue
            if section is None:
                if tokens[0] == "UNITS" and len(tokens) >= 4:
                    yield "UNITS", [tokens[3]]
                elif tokens[0] in wanted and len(tokens) >= 2:
                    section = tokens[0]
                continue
            if tokens[0] == "END" and len(tokens) >= 2 and tokens[1] == section:
                section = None
                statement = []
                continue
            for token in tokens:
                if token == ";":
                    if statement:
                        yield section, statement
                    statement = []
                else:
                    statement.append(token)


# wire segments, vias and rectangles of one special net, in database units
def special_wiring(tokens):
    segments = []
    vias = []
    rects = []
    index = 0
    layer = None
    width = 0
    last = None
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW") and index + 2 < count:
            layer = tokens[index + 1]
            width = int(tokens[index + 2])
            last = None
            index += 3
        elif token == "SHIELD" and index + 3 < count:
            layer = tokens[index + 2]
            width = int(tokens[index + 3])
            last = None
            index += 4
        elif token == "RECT" and index + 9 < count and tokens[index + 2] == "(":
            values = [tokens[index + 3], tokens[index + 4], tokens[index + 7], tokens[index + 8]]
            x0, y0, x1, y1 = (int(value) for value in values)
            rects.append((tokens[index + 1], min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            index += 10
        elif token == "(" and layer is not None:
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = None if len(values) < 3 else int(values[2])
            if last is not None:
                segments.append((layer, width, last, (x, y), extension))
            last = (x, y)
            index = end + 1
        elif token == "+" or token in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN",
                                       "ESTCAP", "PROPERTY", "FIXEDBUMP", "VOLTAGE", "POLYGON", "DO", "BY", "STEP"):
            index += 1
        elif last is not None and not token.startswith(("(", ")", "*")) and not token.lstrip("-").isdigit():
            vias.append((token, last))
            index += 1
        else:
            index += 1
    return segments, vias, rects


# statements of a LEF file, one line each, with the first word upper-cased
def lef_lines(path):
    with open(path) as handle:
        for line in handle:
            tokens = line.replace(";", " ; ").split()
            if tokens and not tokens[0].startswith("#"):
                yield tokens[0].upper(), tokens


# layer types and DC current limits, and the layers and cuts of each fixed via
def lef_layers(path):
    layers = {}
    vias = {}
    block = None
    kind = None
    via_layer = None
    for keyword, tokens in lef_lines(path):
        if block is None:
            if keyword in ("PROPERTYDEFINITIONS", "UNITS"):
                block = keyword
                kind = keyword
            elif keyword in ("LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "SITE", "MACRO") and len(tokens) >= 2:
                block = tokens[1]
                kind = keyword
                if kind == "LAYER":
                    layers[block] = {"type": None, "limit": None, "table": False, "order": len(layers)}
                elif kind == "VIA":
                    vias[block] = {"layers": [], "cuts": {}}
                    via_layer = None
            continue
        if keyword == "END" and len(tokens) >= 2 and tokens[1] == block:
            block = None
            continue
        if kind == "LAYER":
            if keyword == "TYPE":
                layers[block]["type"] = tokens[1].upper()
            elif keyword == "DCCURRENTDENSITY":
                if len(tokens) >= 3 and tokens[1].upper() == "AVERAGE" and tokens[2] != ";" \
                        and tokens[2].upper() not in ("WIDTH", "CUTAREA"):
                    layers[block]["limit"] = float(tokens[2])
                else:
                    layers[block]["table"] = True
        elif kind == "VIA":
            if keyword == "LAYER":
                via_layer = tokens[1]
                vias[block]["layers"].append(via_layer)
            elif keyword in ("RECT", "POLYGON") and via_layer is not None:
                vias[block]["cuts"][via_layer] = vias[block]["cuts"].get(via_layer, 0) + 1
    return layers, vias


# size, class and pin rectangles of each macro, in um
def lef_macros(path):
    macros = {}
    macro = None
    pin = None
    layer = None
    for keyword, tokens in lef_lines(path):
        if keyword == "MACRO" and len(tokens) >= 2:
            macro = tokens[1]
            macros[macro] = {"size": (0.0, 0.0), "class": "", "pins": {}}
        elif macro is None:
            continue
        elif keyword == "END" and len(tokens) >= 2 and tokens[1] == macro:
            macro = None
            pin = None
        elif keyword == "CLASS" and pin is None:
            macros[macro]["class"] = tokens[1].upper()
        elif keyword == "SIZE" and len(tokens) >= 4:
            macros[macro]["size"] = (float(tokens[1]), float(tokens[3]))
        elif keyword == "PIN" and len(tokens) >= 2:
            pin = tokens[1]
            macros[macro]["pins"][pin] = []
        elif pin is not None and keyword == "END" and len(tokens) >= 2 and tokens[1] == pin:
            pin = None
        elif pin is not None and keyword == "LAYER":
            layer = tokens[1]
        elif pin is not None and keyword == "RECT" and len(tokens) >= 5:
            values = [float(value) for value in tokens[1:5]]
            macros[macro]["pins"][pin].append((layer, *values))
    return macros


def place_rect(rect, origin, orientation, size):
    layer, x0, y0, x1, y1 = rect
    width, height = size
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        if orientation == "N":
            corners.append((x, y))
        elif orientation == "S":
            corners.append((width - x, height - y))
        elif orientation == "FN":
            corners.append((width - x, y))
        elif orientation == "FS":
            corners.append((x, height - y))
        elif orientation == "E":
            corners.append((y, width - x))
        elif orientation == "W":
            corners.append((height - y, x))
        elif orientation == "FE":
            corners.append((y, x))
        elif orientation == "FW":
            corners.append((height - y, width - x))
        else:
            raise ValueError(f"orientation {orientation}")
    (ax, ay), (bx, by) = corners
    return (layer, origin[0] + min(ax, bx), origin[1] + min(ay, by), origin[0] + max(ax, bx), origin[1] + max(ay, by))
