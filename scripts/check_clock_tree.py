import csv

from check_common import CORNER_ROLES, CORNERS, ROOT, Check, parasitics, parse_worker, signoff_modes, tcl_dict

SKEW_LIMIT_NS = 0.6
MODE = "func"
SESSION_SECONDS = 1800

check = Check("check_clock_tree")
layout = check.input_file("CHECK_DEF", "layout")
layout_tool = check.tool("CHECK_PNR", "layout tool")
modes = signoff_modes(check)
out_dir = check.output_dir()
spefs = parasitics(check, layout, out_dir)
check.note(f"arrivals in mode {MODE} without its derates, rising edge at each sink")

skews = {}
for corner, macro_corner in CORNERS.items():
    pins_csv = out_dir / f"{MODE}.{corner}.csv"
    log = out_dir / f"{MODE}.{corner}.log"
    env = {
        "CHECK_DEF": str(layout),
        "CHECK_CORNER": corner,
        "CHECK_MACRO_CORNER": macro_corner,
        "CHECK_SDC": " ".join(modes[MODE]["sdc"]),
        "CHECK_VARS": tcl_dict(modes[MODE]["vars"]),
        "CHECK_SPEF": str(spefs[corner]),
        "CHECK_NO_DERATE": "1",
        "CHECK_PINS_CSV": str(pins_csv),
        "SIGNOFF_MODE": MODE,
        "SIGNOFF_CORNER": corner,
        "SIGNOFF_ROLE": CORNER_ROLES[corner],
    }
    status, text = check.run(layout_tool + [str(ROOT / "scripts/check_clock_timing.tcl")], log, SESSION_SECONDS, env)
    result = parse_worker(check, text, log)
    if status != 0:
        check.give_up(f"the timing session at {corner} ended with {status}, see {log}")
    utilization = float(result[1])

    arrivals = {}
    with pins_csv.open() as handle:
        for row in csv.DictReader(handle):
            if row["role"] != "sink":
                continue
            if row["arrival_ns"] == "":
                check.miss(f"{corner}: no clock arrival at {row['pin']}")
                continue
            arrivals.setdefault(row["clock_port"], []).append((float(row["arrival_ns"]), row["pin"]))
    if "clk" not in arrivals:
        check.give_up(f"no clk sink found at {corner}, see {log}")

    for port in sorted(arrivals):
        sinks = sorted(arrivals[port])
        early, late = sinks[0], sinks[-1]
        skew = late[0] - early[0]
        mean = sum(arrival for arrival, _ in sinks) / len(sinks)
        check.figure(f"clock_skew_{port}_{corner}_ns", skew)
        check.figure(f"clock_latency_{port}_{corner}_ns", late[0])
        print(f"{port} {corner}: {len(sinks)} sinks, insertion delay {early[0]:.3f} to {late[0]:.3f} ns "
              f"(mean {mean:.3f}), skew {skew:.3f} ns between {early[1]} and {late[1]}", flush=True)
        if port == "clk":
            skews[corner] = skew
            macro_pins = sum(1 for _, pin in sinks if "/A_CLK" in pin or "/A_BIST_CLK" in pin)
            check.note(f"{macro_pins} macro clock pins among the clk sinks at {corner}")
            if skew > SKEW_LIMIT_NS:
                check.miss(f"{corner}: clk skew {skew:.3f} ns over {SKEW_LIMIT_NS} ns, {early[1]} to {late[1]}")

check.figure("utilization_pct", utilization)
worst = max(skews, key=skews.get)
check.figure("clock_skew_ns", skews[worst])
check.finish(f"worst clk skew {skews[worst]:.3f} ns at {worst} against {SKEW_LIMIT_NS} ns, utilization {utilization:.1f}%, {layout.name}")
