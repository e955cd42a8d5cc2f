import csv

from check_common import CORNER_ROLES, CORNERS, MODES, ROOT, Check, parasitics, parse_worker, signoff_modes, tcl_dict

LIMIT_NS = 0.4
SESSION_SECONDS = 1800

check = Check("check_clock_slew")
layout = check.input_file("CHECK_DEF", "layout")
layout_tool = check.tool("CHECK_PNR", "layout tool")
modes = signoff_modes(check)
out_dir = check.output_dir()
spefs = parasitics(check, layout, out_dir)

worst = {}
for mode in MODES:
    for corner, macro_corner in CORNERS.items():
        pins_csv = out_dir / f"{mode}.{corner}.csv"
        log = out_dir / f"{mode}.{corner}.log"
        env = {
            "CHECK_DEF": str(layout),
            "CHECK_CORNER": corner,
            "CHECK_MACRO_CORNER": macro_corner,
            "CHECK_SDC": " ".join(modes[mode]["sdc"]),
            "CHECK_VARS": tcl_dict(modes[mode]["vars"]),
            "CHECK_SPEF": str(spefs[corner]),
            "CHECK_NO_DERATE": "0",
            "CHECK_PINS_CSV": str(pins_csv),
            "SIGNOFF_MODE": mode,
            "SIGNOFF_CORNER": corner,
            "SIGNOFF_ROLE": CORNER_ROLES[corner],
        }
        status, text = check.run(layout_tool + [str(ROOT / "scripts/check_clock_timing.tcl")], log, SESSION_SECONDS, env)
        parse_worker(check, text, log)
        if status != 0:
            check.give_up(f"the timing session of {mode} at {corner} ended with {status}, see {log}")

        pins = 0
        unknown = 0
        worst_pin = ("", -1.0)
        with pins_csv.open() as handle:
            for row in csv.DictReader(handle):
                pins += 1
                if row["slew_ns"] == "":
                    unknown += 1
                    check.miss(f"{mode} {corner}: no slew at {row['pin']}")
                    continue
                slew = float(row["slew_ns"])
                if slew > worst_pin[1]:
                    worst_pin = (row["pin"], slew)
                if slew > LIMIT_NS:
                    check.miss(f"{mode} {corner}: {slew:.3f} ns at {row['pin']} ({row['role']}, {row['clock_port']})")
        if pins == 0:
            check.give_up(f"no clock-tree pin found in {mode} at {corner}, see {log}")
        worst[(mode, corner)] = worst_pin
        check.figure(f"clock_slew_{mode}_{corner}_ns", worst_pin[1])
        print(f"worst {mode} {corner}: {worst_pin[1]:.3f} ns at {worst_pin[0]}, of {pins} clock-tree pins", flush=True)

overall = max(worst.values(), key=lambda item: item[1])
check.figure("clock_slew_ns", overall[1])
check.finish(f"worst {overall[1]:.3f} ns at {overall[0]} against {LIMIT_NS} ns, {len(worst)} modes and corners, {layout.name}")
