import math
import os

from check_common import (CORNER_ROLES, CORNERS, ROOT, Check, file_digest, input_path, parse_worker, signoff_modes,
                          signoff_spef_fault, tcl_dict)

MODE = "func"
BOUND_CORNER = "fast_1p32V_m40C"
SETUP_CORNER = "slow_1p08V_125C"
DIRECTIONS = (("clk", "reg_clk"), ("reg_clk", "clk"))
SESSION_SECONDS = 1800

check = Check("check_clock_window")
layout = check.input_file("CHECK_DEF", "layout")
layout_tool = check.tool("CHECK_PNR", "layout tool")
modes = signoff_modes(check)
out_dir = check.output_dir()

# The window is read on sign-off's own parasitics of this layout, so no extraction stands in
# for a run that read another layout or left a corner out.
if not os.environ.get("CHECK_SPEF_DIR"):
    check.give_up("no sign-off parasitics folder: CHECK_SPEF_DIR is not set, make sets it for the block")
spef_dir = input_path("CHECK_SPEF_DIR", "")
report = input_path("CHECK_SIGNOFF_REPORT", spef_dir.parent / "report.json")
fault = signoff_spef_fault(check, file_digest(layout), spef_dir, report)
if fault:
    check.give_up(fault)
check.note(f"parasitics: sign-off's SPEF of this layout from {spef_dir}")

slacks = {}
windows = set()
annotation = {}
for corner, macro_corner in CORNERS.items():
    log = out_dir / f"{MODE}.{corner}.log"
    env = {
        "CHECK_DEF": str(layout),
        "CHECK_CORNER": corner,
        "CHECK_MACRO_CORNER": macro_corner,
        "CHECK_SDC": " ".join(modes[MODE]["sdc"]),
        "CHECK_VARS": tcl_dict(modes[MODE]["vars"]),
        "CHECK_SPEF": str(spef_dir / f"{corner}.spef"),
        "SIGNOFF_MODE": MODE,
        "SIGNOFF_CORNER": corner,
        "SIGNOFF_ROLE": CORNER_ROLES[corner],
    }
    status, text = check.run(layout_tool + [str(ROOT / "scripts/check_clock_window.tcl")], log, SESSION_SECONDS, env)
    parse_worker(check, text, log)
    if status != 0:
        check.give_up(f"the timing session at {corner} ended with {status}, see {log}")

    for line in text.splitlines():
        fields = line.split()
        if not fields or fields[0] not in ("WINDOW", "ANNOTATION", "CROSS"):
            continue
        try:
            if fields[0] == "WINDOW" and len(fields) == 2:
                windows.add(float(fields[1]))
                continue
            if fields[0] == "ANNOTATION" and len(fields) == 3:
                annotation[corner] = (int(fields[1]), int(fields[2]))
                continue
            if fields[0] == "CROSS" and len(fields) == 7:
                kind, launch, capture, slack, start, end = fields[1:]
                slacks[(corner, kind, launch, capture)] = (float(slack), start, end)
                continue
        except ValueError:
            pass
        check.give_up(f"cannot read '{line.strip()}' in {log}")

    if corner not in annotation:
        check.give_up(f"{corner}: no count of drivers without parasitics, see {log}")
    if annotation[corner][1]:
        check.miss(f"{corner}: {annotation[corner][1]} drivers with parasitics on part of their net")
    for kind in ("hold", "setup"):
        for launch, capture in DIRECTIONS:
            if (corner, kind, launch, capture) not in slacks:
                check.give_up(f"{corner}: no {kind} path from {launch} to {capture}, see {log}")

unannotated = {corner: counts[0] for corner, counts in annotation.items()}
if len(set(unannotated.values())) != 1:
    check.miss(f"drivers without parasitics differ between the corners: {unannotated}")
else:
    check.note(f"{unannotated[BOUND_CORNER]} drivers without parasitics at each corner")

# the block's window, or the one given in its place
override = os.environ.get("CHECK_CLOCK_WINDOW", "").strip()
if override:
    try:
        window = float(override)
    except ValueError:
        check.give_up(f"CHECK_CLOCK_WINDOW is '{override}', not a number of ns")
    block_window = " or ".join(f"{value:.3f}" for value in sorted(windows)) or "no"
    check.note(f"window {window:.3f} ns from CHECK_CLOCK_WINDOW, in place of the block's {block_window} ns")
elif len(windows) != 1:
    check.give_up(f"the sessions read no single clock_window from the block's settings: {sorted(windows)}")
else:
    window = windows.pop()
if not math.isfinite(window) or window < 0:
    check.give_up(f"the window of {window} ns is no length of time")
check.figure("clock_window_ns", window)

for corner in CORNERS:
    parts = []
    for launch, capture in DIRECTIONS:
        slack, start, end = slacks[(corner, "hold", launch, capture)]
        check.figure(f"cross_hold_{launch}_{capture}_{corner}_ns", slack)
        parts.append(f"{launch} to {capture} {slack:.4f} ns ({start} to {end})")
    print(f"hold {corner}: {', '.join(parts)}", flush=True)

parts = []
for launch, capture in DIRECTIONS:
    slack, start, end = slacks[(SETUP_CORNER, "setup", launch, capture)]
    check.figure(f"cross_setup_{launch}_{capture}_{SETUP_CORNER}_ns", slack)
    parts.append(f"{launch} to {capture} {slack:.4f} ns ({start} to {end})")
print(f"setup {SETUP_CORNER}: {', '.join(parts)}", flush=True)

# Either pin may lead by the window, so each direction's hold at fast gives up that much. The
# setup across the clocks at slow gives up the same and must keep it too.
for kind, corner in (("hold", BOUND_CORNER), ("setup", SETUP_CORNER)):
    for launch, capture in DIRECTIONS:
        slack, start, end = slacks[(corner, kind, launch, capture)]
        if slack < window:
            check.miss(f"{corner}: {kind} from {launch} to {capture} {slack:.4f} ns, under the window of "
                       f"{window:.3f} ns ({start} to {end})")

hold = [slacks[(BOUND_CORNER, "hold", launch, capture)][0] for launch, capture in DIRECTIONS]
setup = min(slacks[(SETUP_CORNER, "setup", launch, capture)][0] for launch, capture in DIRECTIONS)
check.finish(f"hold at {BOUND_CORNER} {hold[0]:.4f} ns from clk to reg_clk and {hold[1]:.4f} ns from reg_clk to clk, "
             f"setup at {SETUP_CORNER} {setup:.4f} ns, window {window:.3f} ns, {layout.name}")
