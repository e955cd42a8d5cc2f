module scc_jitter_ctrl (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  input  logic       request_valid,
  input  logic [5:0] request_e1,
  input  logic       request_last,
  output logic [1:0] read_slot,
  output logic       started,

  input  logic [5:0] alloc_e1,
  output logic [1:0] alloc_slot,
  output logic       alloc_full,

  input  logic       commit,
  input  logic [5:0] commit_e1,

  output logic       ev_slip_repeat
);

  logic [1:0]  slot [63];
  logic [2:0]  count [63];
  logic [62:0] running;

  logic [2:0]  request_count;
  logic [1:0]  alloc_read;
  logic [2:0]  alloc_count;
  logic        interval_end;
  logic        enough;
  logic        advance;
  logic        begin_play;
  logic        repeat_play;

  // table lookups, e1 63 reads as empty
  always_comb begin
    read_slot     = '0;
    started       = 1'b0;
    request_count = '0;
    alloc_read    = '0;
    alloc_count   = '0;
    for (int i = 0; i < 63; i++) begin
      read_slot     |= {2{request_e1 == 6'(i)}} & slot[i];
      started       |= (request_e1 == 6'(i)) & running[i];
      request_count |= {3{request_e1 == 6'(i)}} & count[i];
      alloc_read    |= {2{alloc_e1 == 6'(i)}} & slot[i];
      alloc_count   |= {3{alloc_e1 == 6'(i)}} & count[i];
    end
  end

  assign alloc_slot = alloc_read + alloc_count[1:0];
  assign alloc_full = alloc_count[2];

  // interval end of the requested e1
  assign interval_end = request_valid & request_last;
  assign enough       = request_count >= 3'd2;
  assign advance      = interval_end & started & enough;
  assign begin_play   = interval_end & ~started & enough;
  assign repeat_play  = interval_end & started & ~enough;

  // One gate serves eight e1s. It opens at an interval end or a commit of
  // any of them, which covers every step, add and start.
  logic [7:0] table_clk;

  for (genvar g = 0; g < 8; g++) begin : g_table_gate
    scc_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (interval_end & (request_e1[5:3] == 3'(g))) | (commit & (commit_e1[5:3] == 3'(g)))),
      .test_enable (scan_en),
      .gated_clk   (table_clk[g])
    );
  end

  // A commit and an advance of one e1 in the same cycle are both kept.
  for (genvar i = 0; i < 63; i++) begin : g_entry
    logic       step;
    logic       add;
    logic [1:0] entry_slot;
    logic [2:0] entry_count;
    logic       entry_running;

    assign step = advance & (request_e1 == 6'(i));
    assign add  = commit & (commit_e1 == 6'(i));

    always_ff @(posedge table_clk[i / 8]) begin
      if (rst) begin
        entry_slot    <= 2'd0;
        entry_count   <= 3'd0;
        entry_running <= 1'b0;
      end else begin
        entry_slot    <= entry_slot + 2'(step);
        entry_count   <= entry_count + 3'(add) - 3'(step);
        entry_running <= entry_running | (begin_play & (request_e1 == 6'(i)));
      end
    end

    assign slot[i]    = entry_slot;
    assign count[i]   = entry_count;
    assign running[i] = entry_running;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_slip_repeat <= 1'b0;
    end else begin
      ev_slip_repeat <= repeat_play;
    end
  end

endmodule
