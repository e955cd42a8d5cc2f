import json
import os
import re
from pathlib import Path

from check_common import ROOT, Check, error_lines

SIM_SECONDS = 1800
SETTLE_CYCLES = 4

check = Check("check_reset_x")
simulator = check.tool("CHECK_SIM", "simulator")
rtl = os.environ.get("CHECK_RTL", "").split()
if not rtl:
    design = check.input_file("CHECK_DESIGN_JSON", "design description")
    try:
        rtl = json.loads(design.read_text())["files"]
    except (ValueError, KeyError) as error:
        check.give_up(f"{design.name} gives no RTL file list: {error}")
models = [Path(path) for path in os.environ.get("CHECK_MODELS", "").split()]
for entry in rtl:
    if entry != "-f" and not (ROOT / entry).is_file():
        check.give_up(f"RTL file {entry} does not exist")
if not models:
    check.give_up("no cell and macro models: CHECK_MODELS is empty")
for path in models:
    if not path.is_file():
        check.give_up(f"model {path} does not exist")
out_dir = check.output_dir()

controls = ["m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "s_axis_tready", "tdm_pl_valid",
            "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp",
            "s_axil_arready", "s_axil_rvalid", "s_axil_rresp"]
watch = "\n".join(f"      if ($isunknown({name})) note_unknown(\"{name}\", cycle);" for name in controls)

bench = f"""`timescale 1ns/1ps
module reset_bench;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE = {SETTLE_CYCLES};
  localparam int IDLE_CYCLES = 40;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic tdm_rx_valid = 1'b0, tdm_rx_ivl = 1'b0;
  logic [5:0] tdm_rx_e1 = '0;
  logic [4:0] tdm_rx_widx = '0;
  logic [63:0] tdm_rx_data = '0;
  logic tdm_pl_req = 1'b0;
  logic [5:0] tdm_pl_e1 = '0;
  logic [4:0] tdm_pl_widx = '0;
  wire tdm_pl_valid;
  wire [63:0] tdm_pl_data;
  wire m_axis_tvalid, m_axis_tlast, m_axis_tuser;
  wire [63:0] m_axis_tdata;
  wire [7:0] m_axis_tkeep;
  logic m_axis_tready = 1'b1;
  logic s_axis_tvalid = 1'b0, s_axis_tlast = 1'b0, s_axis_tuser = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic [7:0] s_axis_tkeep = '0;
  wire s_axis_tready;
  logic s_axil_awvalid = 1'b0, s_axil_wvalid = 1'b0, s_axil_arvalid = 1'b0;
  logic s_axil_bready = 1'b1, s_axil_rready = 1'b1;
  logic [15:0] s_axil_awaddr = '0, s_axil_araddr = '0;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  wire s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid;
  wire [1:0] s_axil_bresp, s_axil_rresp;
  wire [31:0] s_axil_rdata;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic mbist_en = 1'b0, mbist_men = 1'b0, mbist_wen = 1'b0, mbist_ren = 1'b0;
  logic [3:0] mbist_sel = '0;
  logic [10:0] mbist_addr = '0;
  logic [63:0] mbist_wdata = '0, mbist_bm = '0;
  wire [63:0] mbist_rdata;

  cording_scc dut (.*);

  // reg_clk rises with every second clk rise, both driven in the same time step
  always #5.8125 clk = ~clk;
  initial begin
    #5.8125;
    forever begin
      reg_clk = 1'b1;
      #11.625;
      reg_clk = 1'b0;
      #11.625;
    end
  end

  int cycle = 1 - RESET_CYCLES;
  int unknowns = 0;
  int last_unknown = -RESET_CYCLES;
  logic [31:0] read_word;

  int unknown_cycles [string];
  int first_unknown [string];

  function automatic void note_unknown(string name, int at);
    last_unknown = at;
    if (at >= SETTLE) begin
      if (!unknown_cycles.exists(name))
        first_unknown[name] = at;
      unknown_cycles[name]++;
      unknowns++;
    end
  endfunction

  always @(negedge clk) begin
{watch}
    cycle <= cycle + 1;
  end

  task automatic await(input int which, input string what);
    int waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (waited < 200 && !((which == 0 && (s_axil_awready && s_axil_wready) === 1'b1) ||
                                 (which == 1 && s_axil_bvalid === 1'b1) ||
                                 (which == 2 && s_axil_arready === 1'b1) ||
                                 (which == 3 && s_axil_rvalid === 1'b1)));
    if (waited >= 200)
      $display("RESET-STUCK no %s within 200 reg_clk cycles", what);
    if (which == 3)
      read_word = s_axil_rdata;
  endtask

  initial begin
    // both resets at their least length: 16 clk cycles, 8 reg_clk cycles
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);

    // a register write, then its read
    @(negedge reg_clk);
    s_axil_awaddr = 16'h0020;
    s_axil_wdata = 32'ha5c3_3c5a;
    s_axil_wstrb = 4'hf;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    await(0, "write acceptance");
    @(negedge reg_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    await(1, "write response");
    @(negedge reg_clk);
    s_axil_araddr = 16'h0020;
    s_axil_arvalid = 1'b1;
    await(2, "read acceptance");
    @(negedge reg_clk);
    s_axil_arvalid = 1'b0;
    await(3, "read data");
    repeat (IDLE_CYCLES) @(negedge clk);

    foreach (unknown_cycles[name])
      $display("RESET-X %s is unknown %0d cycles after the resets rose, and in %0d cycles in all", name,
               first_unknown[name], unknown_cycles[name]);
    $display("RESET-READ %h", read_word);
    $display("RESET-RESULT cycles %0d unknowns %0d last_unknown %0d", cycle, unknowns, last_unknown);
    $display("RESET-END");
    $finish;
  end
endmodule
"""
(out_dir / "reset_bench.sv").write_text(bench)


def simulate(label, design):
    file_list = ["+define+FUNCTIONAL", str(out_dir / "reset_bench.sv")]
    for entry in design:
        if file_list[-1] == "-f":
            file_list[-1] += " " + entry
        else:
            file_list.append(entry)
    file_list += [f"-v {path}" for path in models]
    (out_dir / f"{label}.f").write_text("\n".join(file_list) + "\n")
    log = out_dir / f"{label}.log"
    status, text = check.run(simulator + ["-f", str(out_dir / f"{label}.f")], log, SIM_SECONDS)
    result = None
    for line in text.splitlines():
        if line.startswith(("RESET-X", "RESET-STUCK")):
            check.miss(f"{label}: {line.split(' ', 1)[1]}")
        match = re.match(r"RESET-RESULT cycles (-?\d+) unknowns (\d+) last_unknown (-?\d+)", line)
        if match:
            result = [int(value) for value in match.groups()]
        match = re.match(r"RESET-READ (\S+)", line)
        if match and match.group(1) != "a5c33c5a":
            check.note(f"{label}: REF_0 read back as {match.group(1)}, written as a5c33c5a")
    if result is None or "RESET-END" not in text:
        for line in error_lines(text):
            print(line)
        check.give_up(f"the {label} simulation did not finish (exit {status}), see {log}")
    if status != 0:
        check.give_up(f"the simulator ended with {status} on {label}, see {log}")
    cycles, unknowns, last_unknown = result
    check.figure(f"reset_x_{label}_unknowns", unknowns)
    check.figure(f"reset_x_{label}_known_from_cycle", last_unknown + 1)
    print(f"{label}: {len(controls)} control outputs watched over {cycles} cycles after the resets rose, "
          f"known from cycle {last_unknown + 1} on, checked from cycle {SETTLE_CYCLES}", flush=True)
    return cycles


runs = [("rtl", simulate("rtl", rtl))]
netlist = os.environ.get("CHECK_NETLIST", "")
if netlist:
    if not Path(netlist).is_file():
        check.give_up(f"netlist {netlist} does not exist")
    runs.append(("netlist", simulate("netlist", [netlist])))
else:
    check.note("the netlist was not simulated: CHECK_NETLIST is not set")
check.finish(f"no control output unknown from {SETTLE_CYCLES} cycles after both resets, {' and '.join(label for label, _ in runs)}")
