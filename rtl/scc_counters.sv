module scc_counters (
  input  logic         clk,
  input  logic         rst,
  input  logic         reg_rst,
  input  logic         scan_en,
  input  logic         ev_tx_packet,
  input  logic         ev_rx_packet,
  input  logic         ev_rx_drop,
  input  logic         ev_slip_delete,
  input  logic         ev_slip_repeat,
  input  logic         ev_overrun,
  input  logic         ev_short,
  input  logic         ev_lost,
  input  logic [7:0]   lost_count,
  input  logic         counter_write,
  input  logic [2:0]   counter_index,
  input  logic [31:0]  counter_wdata,
  input  logic [3:0]   counter_wstrb,
  output logic [255:0] counters
);

  logic [6:0] event_step;
  logic [7:0] lost_step;

  // events are registered first because they come from across the block
  always_ff @(posedge clk) begin
    if (rst) begin
      event_step <= '0;
      lost_step  <= '0;
    end else begin
      event_step <= {ev_short, ev_overrun, ev_slip_repeat, ev_slip_delete, ev_rx_drop, ev_rx_packet, ev_tx_packet};
      lost_step  <= ev_lost ? lost_count : 8'd0;
    end
  end

  // counter writes
  // a write stays up for both clk cycles of its reg_clk cycle: the first arms its counter's
  // load, the second, which coincides with the reg_clk edge that accepts it, loads; the
  // load then comes straight from a register, not from the address decode
  // no reset: rst would lose a write whose middle edge falls in its last cycle, and an
  // armed load clears itself at the next edge
  logic [7:0] write_armed;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++)
      write_armed[k] <= counter_write & ~reg_rst & (counter_index == 3'(k)) & ~(|write_armed);
  end

  // each counter is clocked only at reset, at a step and at a write of its own
  for (genvar k = 0; k < 8; k++) begin : g_counter
    logic [7:0]  step;
    logic        load;
    logic [31:0] base;
    logic [8:0]  low_sum;
    logic [23:0] high_up;
    logic        counter_clk;
    logic [31:0] count;

    if (k < 7) begin : g_event
      assign step = {7'd0, event_step[k]};
    end else begin : g_lost
      assign step = lost_step;
    end

    // the written bytes replace the count's, and the step of the same edge adds on top
    assign load = write_armed[k];
    for (genvar b = 0; b < 4; b++) begin : g_byte
      assign base[8*b +: 8] = (load & counter_wstrb[b]) ? counter_wdata[8*b +: 8] : count[8*b +: 8];
    end

    scc_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | load | (step != 8'd0)),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    // the low byte's carry selects the upper bytes, so that the write's byte select and the
    // upper increment do not line up behind the low byte's add within one clk period
    assign low_sum = {1'b0, base[7:0]} + {1'b0, step};
    assign high_up = base[31:8] + 24'd1;

    always_ff @(posedge counter_clk) begin
      if (rst)
        count <= '0;
      else
        count <= {low_sum[8] ? high_up : base[31:8], low_sum[7:0]};
    end

    assign counters[32*k +: 32] = count;
  end

endmodule
