`timescale 1ns/1ps

module scc_counters_tb;

  localparam real PERIOD = 11.625;

  logic         clk = 1'b0;
  logic         rst;
  logic         ev_tx_packet;
  logic         ev_rx_packet;
  logic         ev_rx_drop;
  logic         ev_slip_delete;
  logic         ev_slip_repeat;
  logic         ev_overrun;
  logic         ev_short;
  logic         ev_lost;
  logic [7:0]   lost_count;
  logic [255:0] counters;

  always #(PERIOD / 2.0) clk = ~clk;

  scc_counters dut (.*);

  // model: a counter shows an event two edges after it is sampled
  logic [31:0] model [8];
  logic [31:0] step [8];
  int          errors = 0;
  int          checks = 0;

  always @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (counters[32*k +: 32] !== model[k]) begin
        $error("counter %0d: %0d, expected %0d", k, counters[32*k +: 32], model[k]);
        errors++;
      end
    end
    checks++;
    for (int k = 0; k < 8; k++) begin
      model[k] = rst ? 32'd0 : model[k] + step[k];
    end
    step[0] = 32'(ev_tx_packet);
    step[1] = 32'(ev_rx_packet);
    step[2] = 32'(ev_rx_drop);
    step[3] = 32'(ev_slip_delete);
    step[4] = 32'(ev_slip_repeat);
    step[5] = 32'(ev_overrun);
    step[6] = 32'(ev_short);
    step[7] = ev_lost ? 32'(lost_count) : 32'd0;
    if (rst) begin
      for (int k = 0; k < 8; k++) begin
        step[k] = 32'd0;
      end
    end
  end

  task automatic drive(int cycles, int percent);
    repeat (cycles) begin
      @(posedge clk);
      #1;
      ev_tx_packet   = ($urandom_range(0, 99) < percent);
      ev_rx_packet   = ($urandom_range(0, 99) < percent);
      ev_rx_drop     = ($urandom_range(0, 99) < percent);
      ev_slip_delete = ($urandom_range(0, 99) < percent);
      ev_slip_repeat = ($urandom_range(0, 99) < percent);
      ev_overrun     = ($urandom_range(0, 99) < percent);
      ev_short       = ($urandom_range(0, 99) < percent);
      ev_lost        = ($urandom_range(0, 99) < percent);
      lost_count     = 8'($urandom);
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    rst = 1'b1;
    drive(4, 50);
    for (int k = 0; k < 8; k++) begin
      model[k] = 32'd0;
      step[k] = 32'd0;
    end
    drive(2, 50);
    rst = 1'b0;
    drive(2000, 30);
    drive(200, 100);

    // rst in mid-traffic clears every counter
    rst = 1'b1;
    drive(3, 50);
    rst = 1'b0;
    drive(1000, 50);
    drive(4, 0);

    $display("%0d cycles checked, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("scc_counters_tb: 1 passed, 0 failed");
    end else begin
      $display("scc_counters_tb: 0 passed, 1 failed");
    end
    $finish;
  end

endmodule
