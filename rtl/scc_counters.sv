module scc_counters (
  input  logic         clk,
  input  logic         rst,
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

  // each counter is clocked only at reset and at a step of its own
  for (genvar k = 0; k < 8; k++) begin : g_counter
    logic [31:0] step;
    logic        counter_clk;
    logic [31:0] count;

    if (k < 7) begin : g_event
      assign step = {31'd0, event_step[k]};
    end else begin : g_lost
      assign step = {24'd0, lost_step};
    end

    scc_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (step != 32'd0)),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst)
        count <= '0;
      else
        count <= count + step;
    end

    assign counters[32*k +: 32] = count;
  end

endmodule
