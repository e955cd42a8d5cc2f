import hashlib
import json
import sys
from pathlib import Path

import klayout.db

OUT = Path(sys.argv[1]).resolve()
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
MODES = ("func", "func_unaged", "shift", "shift_unaged")


# a case folder holds its inputs, the check to run, the shell assignments of its inputs, and the texts
# that its failure must print (none for a case that must pass)
def case(check, name, files, expect, variables):
    folder = OUT / check / name
    folder.mkdir(parents=True, exist_ok=True)
    for file_name, text in files.items():
        (folder / file_name).write_text(text)
    (folder / "check").write_text(check + "\n")
    (folder / "expect").write_text("".join(line + "\n" for line in expect))
    lines = [f'{key}="{value.format(here=folder)}"' for key, value in variables.items()]
    lines += [f'CHECK_OUT_DIR="{folder}/out"', 'CHECK_DEF_PARTIAL=""', 'CHECK_NETLIST_PARTIAL=""']
    (folder / "vars").write_text("\n".join(lines) + "\n")
    return folder


def layout_def(components, pins, nets, special="", rules="", vias=""):
    rows = "".join(f"ROW ROW_{index} CoreSite 10080 {11340 + 3780 * index} {'N' if index % 2 == 0 else 'FS'} "
                   f"DO 300 BY 1 STEP 480 0 ;\n" for index in range(40))
    text = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN cording_scc ;",
            "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 164160 173880 ) ;", rows.rstrip()]
    if rules:
        text.append(rules.rstrip())
    if vias:
        text.append(vias.rstrip())
    text.append(f"COMPONENTS {len(components)} ;")
    text += [f"    - {name} {master} + PLACED ( {x} {y} ) N ;" for name, master, x, y in components]
    text.append("END COMPONENTS")
    text.append(f"PINS {len(pins)} ;")
    for name, direction, x, y in pins:
        text.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        text.append(f"      + PORT + LAYER Metal4 ( -100 -100 ) ( 100 100 ) + PLACED ( {x} {y} ) N ;")
    text.append("END PINS")
    if special:
        text.append(special.rstrip())
    text.append(f"NETS {len(nets)} ;")
    for name, connections, extra, route in nets:
        text.append(f"    - {name} {' '.join(connections)}{extra}")
        text.append(f"      + ROUTED {route} ;" if route else "      ;")
    text.append("END NETS")
    text.append("END DESIGN")
    return "\n".join(text) + "\n"


# lumped parasitics, one node a net and a small resistor to each pin
def spef(nets, ports):
    text = ['*SPEF "ieee 1481-1999"', '*DESIGN "cording_scc"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""',
            '*VERSION ""', '*DESIGN_FLOW "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []",
            "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*PORTS"]
    text += [f"{name} I" for name in ports]
    for name, capacitance, driver, loads in nets:
        text += ["", f"*D_NET {name} {capacitance}", "*CONN"]
        text.append(f"*P {driver} I" if driver in ports else f"*I {driver} O")
        text += [f"*I {load} I" for load in loads]
        text += ["*CAP", f"1 {name}:1 {capacitance}", "*RES"]
        text += [f"{index} {pin} {name}:1 5" for index, pin in enumerate([driver] + loads, start=1)]
        text.append("*END")
    return "\n".join(text) + "\n"


# A routed tree with given parasitics, in four modes that all clock clk. The case's SPEF serves
# as sign-off's where the report beside it names the case's layout; a report of another layout
# has the check extract the layout as sign-off does, with the extraction tool given.
def timing_case(check, name, components, parasitics, nets, expect, report_layout=True, variables=None):
    pins = [("clk", "INPUT", 82080, 173780)]
    sdc = "create_clock -name clk -period 11.625 [get_ports clk]\nset_input_transition 0.1 [get_ports clk]\n"
    modes = "".join(f'[[mode]]\nname = "{mode}"\nsdc = ["{{here}}/case.sdc"]\n\n' for mode in MODES)
    layout = layout_def(components, pins, nets)
    digest = hashlib.sha256(layout.encode()).hexdigest() if report_layout else "0" * 64
    files = {"layout.def": layout, "case.sdc": sdc,
             "report.json": json.dumps({"inputs": {"layout.def": digest}}) + "\n"}
    for corner in CORNERS:
        files[f"{corner}.spef"] = spef(parasitics, ["clk"])
    folder = case(check, name, files, expect, {
        "CHECK_DEF": "{here}/layout.def",
        "CHECK_SIGNOFF_CONFIG": "{here}/modes.toml",
        "CHECK_SPEF_DIR": "{here}",
        "CHECK_SIGNOFF_REPORT": "{here}/report.json",
        **(variables or {}),
    })
    (folder / "modes.toml").write_text(modes.replace("{here}", str(folder)))


def flops(prefix, count, x0, y0):
    return [(f"{prefix}{index}", "sg13g2_dfrbpq_1", x0 + 4800 * (index % 8), y0 + 3780 * (index // 8)) for index in range(count)]


def route(x0, y0, x1, y1):
    return f"Metal4 ( {x0} {y0} ) ( * {y1} ) NEW Metal5 ( {x0} {y1} ) ( {x1} * )"


# clock slew: the leaf buffer drives 1.5 pF, or a twentieth of it from a larger buffer
sinks = flops("leaf_", 32, 20160, 30240)
tree_nets = [
    ("clk", ["( PIN clk )", "( u_root A )"], " + USE CLOCK", route(82080, 173780, 82080, 121000)),
    ("clk_root", ["( u_root X )", "( u_leaf A )"], " + USE CLOCK", route(82300, 121000, 82300, 90800)),
    ("clk_leaf", ["( u_leaf X )"] + [f"( {name} CLK )" for name, *_ in sinks], " + USE CLOCK", route(82500, 90800, 20160, 30240)),
]


def leaf_tree(master, leaf_load):
    cells = [("u_root", "sg13g2_buf_4", 82080, 120960), ("u_leaf", master, 82080, 90720)] + sinks
    loads = [("clk", 0.01, "clk", ["u_root:A"]), ("clk_root", 0.01, "u_root:X", ["u_leaf:A"]),
             ("clk_leaf", leaf_load, "u_leaf:X", [f"{name}:CLK" for name, *_ in sinks])]
    return cells, loads


timing_case("clock-slew", "bad_heavy_leaf", *leaf_tree("sg13g2_buf_1", 1.5), tree_nets,
            ["at u_leaf/X (driver, clk)", "FIGURE clock_slew_shift_unaged_fast_1p32V_m40C_ns"])
timing_case("clock-slew", "good_light_leaf", *leaf_tree("sg13g2_buf_8", 0.075), tree_nets, [])
timing_case("clock-tree", "good_one_level", *leaf_tree("sg13g2_buf_8", 0.075), tree_nets, [])

# parasitics of another layout beside the case: extracted anew, or a failure where that cannot be done
timing_case("clock-slew", "good_extracted", *leaf_tree("sg13g2_buf_8", 0.075), tree_nets, [], report_layout=False)
timing_case("clock-slew", "bad_stale_parasitics", *leaf_tree("sg13g2_buf_8", 0.075), tree_nets,
            ["read another layout, so this layout is extracted as sign-off does",
             "check_clock_slew: FAIL (this layout could not be extracted as sign-off does"],
            report_layout=False, variables={"OPENROAD": "{here}/no_extraction_tool"})

# no folder of sign-off's parasitics named, which make gives for the block
timing_case("clock-tree", "bad_no_parasitics_folder", *leaf_tree("sg13g2_buf_8", 0.075), tree_nets,
            ["check_clock_tree: FAIL (no sign-off parasitics folder: CHECK_SPEF_DIR is not set"],
            variables={"CHECK_SPEF_DIR": ""})

# clock tree: one branch runs through eight more buffers than the other
near = flops("near_", 8, 20160, 30240)
far = flops("far_", 8, 100800, 30240)
chain = [(f"u_delay_{index}", "sg13g2_buf_1", 60000 + 4800 * index, 90720) for index in range(8)]
tree = [("u_root", "sg13g2_buf_4", 82080, 120960)] + chain + near + far
chain_nets = [("clk", ["( PIN clk )", "( u_root A )"], " + USE CLOCK", route(82080, 173780, 82080, 121000)),
              ("clk_root", ["( u_root X )", "( u_delay_0 A )"] + [f"( {name} CLK )" for name, *_ in near], " + USE CLOCK",
               route(82300, 121000, 20160, 30240))]
chain_spef = [("clk", 0.01, "clk", ["u_root:A"]),
              ("clk_root", 0.03, "u_root:X", ["u_delay_0:A"] + [f"{name}:CLK" for name, *_ in near])]
for index in range(8):
    loads = [f"u_delay_{index + 1}"] if index < 7 else [name for name, *_ in far]
    pins = ["A"] if index < 7 else ["CLK"]
    chain_nets.append((f"clk_delay_{index}", [f"( u_delay_{index} X )"] + [f"( {load} {pins[0]} )" for load in loads],
                       " + USE CLOCK", route(60500 + 4800 * index, 90800, 61000 + 4800 * index, 80000)))
    chain_spef.append((f"clk_delay_{index}", 0.04, f"u_delay_{index}:X", [f"{load}:{pins[0]}" for load in loads]))
timing_case("clock-tree", "bad_long_branch", tree, chain_spef, chain_nets, ["clk skew", "far_"])

# clock nets: a trunk with a Metal3 run and a narrow Metal4 run, leaves routed low
tree = [("u_root", "sg13g2_buf_4", 82080, 120960), ("u_left", "sg13g2_buf_2", 30240, 90720),
        ("u_right", "sg13g2_buf_2", 120960, 90720), ("u_register_root", "sg13g2_buf_2", 60480, 120960)]
tree += flops("leaf_", 5, 30240, 60480)
rules = """NONDEFAULTRULES 1 ;
    - clock_double
      + LAYER Metal1 WIDTH 160
      + LAYER Metal2 WIDTH 200
      + LAYER Metal3 WIDTH 200
      + LAYER Metal4 WIDTH 400 SPACING 420
      + LAYER Metal5 WIDTH 400 SPACING 420
      + LAYER TopMetal1 WIDTH 1640
      + LAYER TopMetal2 WIDTH 2000 ;
END NONDEFAULTRULES"""


def trunk_nets(low_run):
    return [
        ("clk", ["( PIN clk )", "( u_root A )"], " + USE CLOCK + NONDEFAULTRULE clock_double",
         "Metal4 ( 85000 173780 ) ( * 122900 ) NEW Metal2 ( 85000 122900 ) ( * 122100 )"),
        ("clk_root", ["( u_root X )", "( u_left A )", "( u_right A )"], " + USE CLOCK + NONDEFAULTRULE clock_double",
         "Metal5 ( 30500 110000 ) ( 121200 * ) NEW Metal4 ( 83000 110000 ) ( * 121800 ) " + low_run),
        ("clk_left", ["( u_left X )", "( leaf_0 CLK )", "( leaf_1 CLK )"], " + USE CLOCK",
         "Metal2 ( 30500 91500 ) ( * 61000 )"),
        ("clk_right", ["( u_right X )", "( leaf_2 CLK )", "( leaf_3 CLK )"], " + USE CLOCK",
         "Metal2 ( 121200 91500 ) ( * 61000 )"),
        ("reg_clk", ["( PIN reg_clk )", "( u_register_root A )"], " + USE CLOCK + NONDEFAULTRULE clock_double",
         "Metal4 ( 60580 173780 ) ( * 122900 )"),
        ("reg_clk_leaf", ["( u_register_root X )", "( leaf_4 CLK )"], " + USE CLOCK",
         "Metal2 ( 61000 121500 ) ( * 64000 )"),
    ]


pins = [("clk", "INPUT", 85000, 173780), ("reg_clk", "INPUT", 60580, 173780)]
case("clock-nets", "bad_low_and_narrow", {
    "layout.def": layout_def(tree, pins, trunk_nets(
        "NEW Metal3 ( 30500 110000 ) ( * 85000 ) NEW Metal4 TAPER ( 121200 110000 ) ( * 92000 )"), rules=rules),
}, ["clk_root: 25.00 um on Metal3, outside Metal4/Metal5", "clk_root: 18.00 um on Metal4 at 0.200 um wide"],
    {"CHECK_DEF": "{here}/layout.def"})
case("clock-nets", "bad_spacing", {
    "layout.def": layout_def(tree, pins, trunk_nets(
        "NEW Metal4 ( 30500 110000 ) ( * 92000 ) NEW Metal4 ( 121200 110000 ) ( * 92000 )") + [
        ("data_near", [], "", "Metal4 ( 83600 112000 ) ( * 118000 )"),
        ("data_via", [], "", "Metal5 ( 83600 120000 ) ( 90000 * ) NEW Metal4 ( 83600 120000 ) Via4_YX")], rules=rules),
}, ["clk_root: 0.300 um from data_near on Metal4", "clk_root: 0.295 um from data_via on Metal4"],
    {"CHECK_DEF": "{here}/layout.def"})
case("clock-nets", "good_trunk", {
    "layout.def": layout_def(tree, pins, trunk_nets(
        "NEW Metal4 ( 30500 110000 ) ( * 92000 ) NEW Metal4 ( 121200 110000 ) ( * 92000 )"), rules=rules),
}, [], {"CHECK_DEF": "{here}/layout.def"})

# grid current: a rail and a single-cut via stack carry too much
vias = """VIAS 4 ;
    - via1_single + VIARULE via1Array + CUTSIZE 190 190 + LAYERS Metal1 Via1 Metal2 + CUTSPACING 220 220 + ENCLOSURE 50 125 5 50 + ROWCOL 1 1 ;
    - via2_single + VIARULE via2Array + CUTSIZE 190 190 + LAYERS Metal2 Via2 Metal3 + CUTSPACING 220 220 + ENCLOSURE 5 50 50 5 + ROWCOL 1 1 ;
    - via3_single + VIARULE via3Array + CUTSIZE 190 190 + LAYERS Metal3 Via3 Metal4 + CUTSPACING 220 220 + ENCLOSURE 50 5 5 50 + ROWCOL 1 1 ;
    - via4_single + VIARULE via4Array + CUTSIZE 190 190 + LAYERS Metal4 Via4 Metal5 + CUTSPACING 220 220 + ENCLOSURE 5 50 50 5 + ROWCOL 1 1 ;
END VIAS"""
special = """SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10000 20000 ) ( 110000 20000 )
      NEW Metal5 2000 + SHAPE STRIPE ( 10000 20000 ) ( 110000 20000 )
      NEW Metal1 0 + SHAPE STRIPE ( 60000 20000 ) via1_single
      NEW Metal2 0 + SHAPE STRIPE ( 60000 20000 ) via2_single
      NEW Metal3 0 + SHAPE STRIPE ( 60000 20000 ) via3_single
      NEW Metal4 0 + SHAPE STRIPE ( 60000 20000 ) via4_single ;
END SPECIALNETS"""


def currents(scale):
    rows = [("Metal1", 10.0, "Metal1", 60.0, 8.0e-4), ("Metal1", 60.0, "Metal2", 60.0, 6.0e-4),
            ("Metal2", 60.0, "Metal3", 60.0, 3.0e-4), ("Metal3", 60.0, "Metal4", 60.0, 3.0e-4),
            ("Metal4", 60.0, "Metal5", 60.0, 3.0e-4), ("Metal5", 60.0, "Metal5", 110.0, 3.0e-4)]
    text = ["Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"]
    text += [f"{layer0},{x0:.4f},20.0000,{layer1},{x1:.4f},20.0000,{amperes * scale:.3e}" for layer0, x0, layer1, x1, amperes in rows]
    return "\n".join(text) + "\n"


grid_def = layout_def([], [], [], special=special, vias=vias)
case("grid-em", "bad_rail_and_via", {"layout.def": grid_def, "VDD.current.csv": currents(1.0)},
     ["on Metal1: 0.800 mA over 0.44 um", "on Via1: 0.600 mA over 1 cuts"],
     {"CHECK_DEF": "{here}/layout.def", "CHECK_CURRENTS": "VDD={here}/VDD.current.csv"})
case("grid-em", "good_light_load", {"layout.def": grid_def, "VDD.current.csv": currents(0.1)}, [],
     {"CHECK_DEF": "{here}/layout.def", "CHECK_CURRENTS": "VDD={here}/VDD.current.csv"})

# grid current: the supply stub of a flipped inverter, held only by the cell's LEF pin, carries too much
cell_def = layout_def([("u_inv", "sg13g2_inv_1", 20160, 20000)], [], [], special=special.replace(
    "( PIN VDD )", "( PIN VDD ) ( * VDD )"), vias=vias).replace("( 20160 20000 ) N ;", "( 20160 20000 ) FS ;")


def cell_currents(scale):
    stub = f"Metal1,20.6200,20.0000,Metal1,20.6200,21.2000,{6.0e-4 * scale:.3e}\n"
    return currents(0.1) + stub


case("grid-em", "bad_cell_pin", {"layout.def": cell_def, "VDD.current.csv": cell_currents(1.0)},
     ["on Metal1: 0.600 mA over 0.26 um of a cell pin"],
     {"CHECK_DEF": "{here}/layout.def", "CHECK_CURRENTS": "VDD={here}/VDD.current.csv"})
case("grid-em", "good_cell_pin", {"layout.def": cell_def, "VDD.current.csv": cell_currents(0.1)}, [],
     {"CHECK_DEF": "{here}/layout.def", "CHECK_CURRENTS": "VDD={here}/VDD.current.csv"})


# TopMetal2: one strap in the DEF and one box in a child cell of the GDS
def gds(path, layers):
    layout = klayout.db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("cording_scc")
    child = layout.create_cell("strap")
    for number in layers:
        child.shapes(layout.layer(number, 0)).insert(klayout.db.Box(0, 0, 20000, 2000))
    top.insert(klayout.db.CellInstArray(child.cell_index(), klayout.db.Trans(klayout.db.Point(5000, 5000))))
    layout.write(str(path))


def strap_def(layer):
    return layout_def([], [], [], special=f"""SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED {layer} 2000 + SHAPE STRIPE ( 10000 40000 ) ( 150000 40000 ) ;
END SPECIALNETS""")


folder = case("no-topmetal2", "bad_strap", {"layout.def": strap_def("TopMetal2")},
              ["layout.def SPECIALNETS: 1 with a TopMetal2 shape", "1 shapes on TopMetal2 (134/0), in strap"],
              {"CHECK_DEF": "{here}/layout.def", "CHECK_GDS": "{here}/layout.gds"})
gds(folder / "layout.gds", [126, 134])
folder = case("no-topmetal2", "good_strap", {"layout.def": strap_def("TopMetal1")}, [],
              {"CHECK_DEF": "{here}/layout.def", "CHECK_GDS": "{here}/layout.gds"})
gds(folder / "layout.gds", [126])


# scan chains: eight chains, reg_clk flops, a lockup latch, then clk flops, some behind a buffer or a gate
def scan_netlist(lengths, cut=None, spare=None):
    ports = ["clk", "reg_clk", "rst_n", "reg_rst_n", "scan_en", "mbist_en", "scan_in", "scan_out"]
    body = [f"module cording_scc ({', '.join(ports)});",
            " input clk;", " input reg_clk;", " input rst_n;", " input reg_rst_n;", " input scan_en;",
            " input mbist_en;", " input [7:0] scan_in;", " output [7:0] scan_out;",
            " wire clk_buffered;", " wire clk_gated;", " wire gate_enable;",
            " sg13g2_buf_2 u_clock_buffer (.A(clk), .X(clk_buffered));",
            " sg13g2_slgcp_1 u_clock_gate (.CLK(clk_buffered), .GATE(gate_enable), .SCE(scan_en), .GCLK(clk_gated));",
            " sg13g2_tielo u_gate_off (.L_LO(gate_enable));"]
    for chain, length in enumerate(lengths):
        previous = f"scan_in[{chain}]"
        for index in range(length):
            name = f"c{chain}_f{index}"
            if index == 3:
                body.append(f" wire c{chain}_lockup;")
                body.append(f" sg13g2_dllrq_1 c{chain}_latch (.D({previous}), .GATE_N(reg_clk), .RESET_B(1'b1), .Q(c{chain}_lockup));")
                previous = f"c{chain}_lockup"
            clock = "reg_clk" if index < 3 else ("clk_gated" if index % 4 == 0 else "clk_buffered" if index % 2 else "clk")
            enable = "1'b0" if (chain, index) == cut else "scan_en"
            data = f"c{chain}_q{index - 2}" if index > 1 else "1'b0"
            body.append(f" wire c{chain}_q{index};")
            body.append(f" sg13g2_sdfrbpq_1 {name} (.CLK({clock}), .D({data}), .RESET_B(rst_n), .SCD({previous}), "
                        f".SCE({enable}), .Q(c{chain}_q{index}));")
            previous = f"c{chain}_q{index}"
            if chain == 2 and index == 5:
                body.append(f" wire c2_inverted;")
                body.append(f" sg13g2_inv_1 c2_inverter (.A({previous}), .Y(c2_inverted));")
                previous = "c2_inverted"
        body.append(f" sg13g2_buf_1 c{chain}_out (.A({previous}), .X(scan_out[{chain}]));")
    # a spare flop of a metal-fix cluster, its inputs on the cluster's tie, its output open
    if spare:
        clock = "spare_tied_0_low_0" if spare == "unused" else "clk"
        body.append(" wire spare_tied_0_low_0;")
        body.append(" sg13g2_tielo spare_tie_0_low_0 (.L_LO(spare_tied_0_low_0));")
        body.append(f" sg13g2_sdfrbpq_1 spare_0_flop (.CLK({clock}), .D(spare_tied_0_low_0), .RESET_B(spare_tied_0_low_0), "
                    ".SCD(spare_tied_0_low_0), .SCE(spare_tied_0_low_0), .Q());")
    body.append("endmodule")
    return "\n".join(body) + "\n"


case("scan-shift", "bad_cut_enable", {"netlist.v": scan_netlist([10] * 8, cut=(3, 5))},
     ["chain 3:", "shifted out wrong after 10 cycles"], {"CHECK_NETLIST": "{here}/netlist.v"})
case("scan-shift", "bad_unbalanced", {"netlist.v": scan_netlist([10] * 5 + [12] + [10] * 2)},
     ["chains of 10 to 12 flops differ by 16.7%"], {"CHECK_NETLIST": "{here}/netlist.v"})
case("scan-shift", "good_chains", {"netlist.v": scan_netlist([10] * 8)}, [], {"CHECK_NETLIST": "{here}/netlist.v"})
case("scan-shift", "bad_clocked_spare", {"netlist.v": scan_netlist([10] * 8, spare="clocked")},
     ["1 of 81 scan flops are on no chain"], {"CHECK_NETLIST": "{here}/netlist.v"})
case("scan-shift", "good_unused_spare", {"netlist.v": scan_netlist([10] * 8, spare="unused")}, [],
     {"CHECK_NETLIST": "{here}/netlist.v"})


# hold latches: one of each group on the clk tree, a lockup latch behind a reg_clk flop and a clock gate
HOLD_LATCHES = ("u_ivb_q0.u_input_hold.g_bit[0].u_latch", "u_idx_far.g_mask.u_mask_hold.g_bit[0].u_latch",
                "u_bist_hold.g_bit[0].u_latch")


def latch_netlist(gates=None, latches=True, extra=""):
    gates = gates or {}
    body = ["module cording_scc (clk, reg_clk, rst_n, scan_en, data, held);",
            " input clk;", " input reg_clk;", " input rst_n;", " input scan_en;", " input data;",
            " output [3:0] held;",
            " wire clk_trunk;", " wire clk_leaf;", " wire clk_inverted;", " wire clk_gated;", " wire reg_gated;",
            " wire gate_enable;", " wire stage_q;",
            " sg13g2_buf_8 u_trunk (.A(clk), .X(clk_trunk));",
            " sg13g2_inv_2 u_inverter_0 (.A(clk_trunk), .Y(clk_inverted));",
            " sg13g2_inv_2 u_inverter_1 (.A(clk_inverted), .Y(clk_leaf));",
            " sg13g2_tielo u_gate_off (.L_LO(gate_enable));",
            " sg13g2_slgcp_1 u_gate (.CLK(clk_trunk), .GATE(gate_enable), .SCE(scan_en), .GCLK(clk_gated));",
            " sg13g2_slgcp_1 u_reg_gate (.CLK(reg_clk), .GATE(gate_enable), .SCE(scan_en), .GCLK(reg_gated));",
            " sg13g2_sdfrbpq_1 u_stage (.CLK(reg_gated), .D(data), .RESET_B(rst_n), .SCD(data), .SCE(scan_en), .Q(stage_q));"]
    if latches:
        for index, name in enumerate(HOLD_LATCHES):
            body.append(f" sg13g2_dllrq_1 \\{name} (.D(data), .GATE_N({gates.get(name, 'clk_leaf')}), .RESET_B(1'b1), "
                        f".Q(held[{index}]));")
        body.append(" sg13g2_dllrq_1 scan_lockup_0 (.D(stage_q), .GATE_N(reg_gated), .RESET_B(1'b1), .Q(held[3]));")
    body.append(extra)
    body.append("endmodule")
    return "\n".join(body) + "\n"


case("latch-clocks", "bad_gated_and_inverted",
     {"netlist.v": latch_netlist({HOLD_LATCHES[0]: "clk_gated", HOLD_LATCHES[2]: "clk_inverted"})},
     [f"hold latch {HOLD_LATCHES[0]}: GATE_N reaches clock gate u_gate (sg13g2_slgcp_1) after 0 buffers",
      f"hold latch {HOLD_LATCHES[2]}: GATE_N reaches clk through 1 inverter, so the latch is open while clk is high"],
     {"CHECK_NETLIST": "{here}/netlist.v"})
case("latch-clocks", "bad_unreadable", {"netlist.v": latch_netlist(extra=" always @(posedge clk) held[0] <= data;")},
     ["cannot read netlist.v at line"], {"CHECK_NETLIST": "{here}/netlist.v"})
case("latch-clocks", "bad_no_latch", {"netlist.v": latch_netlist(latches=False)}, ["netlist.v holds no latch"],
     {"CHECK_NETLIST": "{here}/netlist.v"})
case("latch-clocks", "bad_missing_netlist", {}, ["no netlist:", "does not exist"],
     {"CHECK_NETLIST": "{here}/netlist.v"})
case("latch-clocks", "good_latches", {"netlist.v": latch_netlist()}, [], {"CHECK_NETLIST": "{here}/netlist.v"})

# reset: a stand-in top whose read response has no reset
def reset_top(reset_read):
    read_reset = "if (reg_rst) s_axil_rvalid <= 1'b0; else " if reset_read else ""
    return f"""module cording_scc (
  input  logic        clk, reg_clk, rst_n, reg_rst_n,
  input  logic        tdm_rx_valid, tdm_rx_ivl,
  input  logic [5:0]  tdm_rx_e1,
  input  logic [4:0]  tdm_rx_widx,
  input  logic [63:0] tdm_rx_data,
  input  logic        tdm_pl_req,
  input  logic [5:0]  tdm_pl_e1,
  input  logic [4:0]  tdm_pl_widx,
  output logic        tdm_pl_valid,
  output logic [63:0] tdm_pl_data,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tlast, m_axis_tuser,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast, s_axis_tuser,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [15:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        mbist_en,
  input  logic [3:0]  mbist_sel,
  input  logic [10:0] mbist_addr,
  input  logic [63:0] mbist_wdata, mbist_bm,
  input  logic        mbist_men, mbist_wen, mbist_ren,
  output logic [63:0] mbist_rdata
);
  logic rst, reg_rst;
  logic [31:0] word;

  always_ff @(posedge clk) rst <= !rst_n;
  always_ff @(posedge reg_clk) reg_rst <= !reg_rst_n;

  always_ff @(posedge clk)
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
      s_axis_tready <= 1'b0;
      tdm_pl_valid <= 1'b0;
    end else begin
      s_axis_tready <= 1'b1;
      tdm_pl_valid <= tdm_pl_req;
    end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      s_axil_awready <= s_axil_awvalid && s_axil_wvalid && !s_axil_awready && !s_axil_bvalid;
      s_axil_wready <= s_axil_awvalid && s_axil_wvalid && !s_axil_awready && !s_axil_bvalid;
      s_axil_bvalid <= (s_axil_bvalid && !s_axil_bready) || s_axil_awready;
      s_axil_arready <= s_axil_arvalid && !s_axil_arready && !s_axil_rvalid;
      if (s_axil_awready)
        word <= s_axil_wdata;
    end
    {read_reset}s_axil_rvalid <= s_axil_arready || (s_axil_rvalid && !(s_axil_rvalid && s_axil_rready));
  end

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;
  assign s_axil_rdata = word;
  assign tdm_pl_data = '0;
  assign m_axis_tdata = '0;
  assign m_axis_tkeep = '0;
  assign scan_out = '0;
  assign mbist_rdata = '0;
endmodule
"""


case("reset-x", "bad_read_valid", {"top.sv": reset_top(False)}, ["s_axil_rvalid is unknown 4 cycles after the resets rose"],
     {"CHECK_RTL": "{here}/top.sv", "CHECK_RESET_NETLIST": ""})
case("reset-x", "good_read_valid", {"top.sv": reset_top(True)}, [], {"CHECK_RTL": "{here}/top.sv", "CHECK_RESET_NETLIST": ""})


# clock window: a flop on each clock, each feeding the other (or itself) through two delay cells
def window_case(name, expect, crossing=True, corners=CORNERS, variables=None):
    cells = [("u_clk_flop", "sg13g2_dfrbpq_1", 20160, 30240), ("u_reg_flop", "sg13g2_dfrbpq_1", 120960, 30240)]
    nets = [("clk", ["( PIN clk )", "( u_clk_flop CLK )"], " + USE CLOCK", ""),
            ("reg_clk", ["( PIN reg_clk )", "( u_reg_flop CLK )"], " + USE CLOCK", "")]
    loads = [("clk", 0.005, "clk", ["u_clk_flop:CLK"]), ("reg_clk", 0.005, "reg_clk", ["u_reg_flop:CLK"])]
    for row, source in enumerate(("u_clk_flop", "u_reg_flop")):
        target = {"u_clk_flop": "u_reg_flop", "u_reg_flop": "u_clk_flop"}[source] if crossing else source
        delays = [f"{source}_delay_{index}" for index in range(2)]
        cells += [(delay, "sg13g2_dlygate4sd3_1", 60480 + 9600 * index, 45360 + 15120 * row)
                  for index, delay in enumerate(delays)]
        drivers = [(source, "Q")] + [(delay, "X") for delay in delays]
        receivers = [(delay, "A") for delay in delays] + [(target, "D")]
        for index, ((driver, output), (receiver, pin)) in enumerate(zip(drivers, receivers)):
            net = f"{source}_path_{index}"
            nets.append((net, [f"( {driver} {output} )", f"( {receiver} {pin} )"], "", ""))
            loads.append((net, 0.005, f"{driver}:{output}", [f"{receiver}:{pin}"]))
    pins = [("clk", "INPUT", 82080, 173780), ("reg_clk", "INPUT", 60480, 173780)]
    layout = layout_def(cells, pins, nets)
    sdc = ("create_clock -name clk -period 11.625 [get_ports clk]\n"
           "create_clock -name reg_clk -period 23.25 [get_ports reg_clk]\n"
           "set_clock_uncertainty -setup 0.35 [all_clocks]\n"
           "set_clock_uncertainty -hold 0.05 [all_clocks]\n"
           "set_input_transition 0.1 [get_ports {clk reg_clk}]\n")
    files = {"layout.def": layout, "case.sdc": sdc,
             "report.json": json.dumps({"inputs": {"layout.def": hashlib.sha256(layout.encode()).hexdigest()}}) + "\n"}
    for corner in corners:
        files[f"{corner}.spef"] = spef(loads, ["clk", "reg_clk"])
    folder = case("clock-window", name, files, expect, {
        "CHECK_DEF": "{here}/layout.def",
        "CHECK_SIGNOFF_CONFIG": "{here}/modes.toml",
        "CHECK_SPEF_DIR": "{here}",
        "CHECK_SIGNOFF_REPORT": "{here}/report.json",
        "CHECK_CLOCK_WINDOW": "",
        **(variables or {}),
    })
    modes = "".join(f'[[mode]]\nname = "{mode}"\nsdc = ["{folder}/case.sdc"]\n\n' for mode in MODES)
    (folder / "modes.toml").write_text(modes)


window_case("good_delays", [])
window_case("bad_window_over_slack", ["MISS  fast_1p32V_m40C: hold from clk to reg_clk",
                                      "MISS  fast_1p32V_m40C: hold from reg_clk to clk",
                                      "under the window of 2.000 ns", "check_clock_window: FAIL ("],
            variables={"CHECK_CLOCK_WINDOW": "2.0"})
window_case("bad_no_fast_parasitics", ["left no fast_1p32V_m40C.spef", "check_clock_window: FAIL ("],
            corners=CORNERS[:2])
window_case("bad_no_crossing", ["no hold path from clk to reg_clk", "check_clock_window: FAIL ("], crossing=False)

print(f"cases written under {OUT}")
