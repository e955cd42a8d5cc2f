module scc_counters (
  input  logic         clk,
  input  logic         rst,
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

  always_ff @(posedge clk) begin
    if (rst) begin
      counters <= '0;
    end else begin
      for (int k = 0; k < 7; k++) begin
        counters[32*k +: 32] <= counters[32*k +: 32] + {31'd0, event_step[k]};
      end
      counters[255:224] <= counters[255:224] + {24'd0, lost_step};
    end
  end

endmodule
