`timescale 1ns/1ps

module scc_counters_tb;

  localparam real PERIOD = 11.625;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst;
  logic         reg_rst = 1'b0;
  logic         scan_en = 1'b0;
  logic         ev_tx_packet;
  logic         ev_rx_packet;
  logic         ev_rx_drop;
  logic         ev_slip_delete;
  logic         ev_slip_repeat;
  logic         ev_overrun;
  logic         ev_short;
  logic         ev_lost;
  logic [7:0]   lost_count;
  logic         counter_write = 1'b0;
  logic [2:0]   counter_index = '0;
  logic [31:0]  counter_wdata = '0;
  logic [3:0]   counter_wstrb = '0;
  logic [255:0] counters;

  // clk and reg_clk rise together on every second clk edge
  initial begin
    forever begin
      #(PERIOD / 2.0);
      clk     = 1'b1;
      reg_clk = ~reg_clk;
      #(PERIOD / 2.0);
      clk     = 1'b0;
    end
  end

  scc_counters dut (.*);

  // model: a counter shows an event two edges after it is sampled, and a
  // write at the second edge of its reg_clk cycle, on top of that edge's step
  logic [31:0] model [8];
  logic [31:0] step [8];
  bit          armed [8];
  int          errors = 0;
  int          checks = 0;
  int          loads = 0;

  function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  always @(posedge clk) begin
    bit any_armed;
    for (int k = 0; k < 8; k++) begin
      if (counters[32*k +: 32] !== model[k]) begin
        $error("counter %0d: %h, expected %h", k, counters[32*k +: 32], model[k]);
        errors++;
      end
    end
    checks++;
    any_armed = 1'b0;
    for (int k = 0; k < 8; k++) begin
      any_armed |= armed[k];
    end
    for (int k = 0; k < 8; k++) begin
      if (rst) begin
        model[k] = 32'd0;
      end else if (armed[k]) begin
        model[k] = ((model[k] & ~strobe_mask(counter_wstrb)) | (counter_wdata & strobe_mask(counter_wstrb))) + step[k];
        loads++;
      end else begin
        model[k] = model[k] + step[k];
      end
    end
    for (int k = 0; k < 8; k++) begin
      armed[k] = counter_write && !reg_rst && counter_index == 3'(k) && !any_armed;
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

  // counter writes as scc_regs gives them: one reg_clk cycle each, with a
  // few idle reg_clk cycles between; values near a byte's or the counter's
  // end make the step carry into kept bytes and wrap
  bit writing = 1'b0;
  int write_percent = 0;
  int reg_rst_percent = 0;

  always @(posedge reg_clk) begin
    #1;
    if (counter_write) begin
      counter_write = 1'b0;
      counter_wdata = 'x;
      counter_wstrb = 'x;
    end else if (writing && $urandom_range(0, 99) < write_percent) begin
      counter_write = 1'b1;
      counter_index = 3'($urandom);
      counter_wstrb = 4'($urandom);
      case ($urandom_range(0, 3))
        0: counter_wdata = 32'hFFFF_FFFF - 32'($urandom_range(0, 3));
        1: counter_wdata = {$urandom} | 32'h00FF_00FF;
        2: counter_wdata = 32'd0;
        default: counter_wdata = $urandom;
      endcase
    end
    reg_rst = writing && $urandom_range(0, 99) < reg_rst_percent;
  end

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
      armed[k] = 1'b0;
    end
    drive(2, 50);
    rst = 1'b0;
    drive(2000, 30);
    drive(200, 100);

    // writes under traffic, some of them in reg_rst
    writing = 1'b1;
    write_percent = 40;
    drive(3000, 30);
    reg_rst_percent = 20;
    drive(1000, 50);
    reg_rst_percent = 0;
    write_percent = 90;
    drive(1000, 100);

    // rst in mid-traffic clears every counter, and takes writes at its edges
    repeat (20) begin
      rst = 1'b1;
      drive($urandom_range(1, 4), 50);
      rst = 1'b0;
      drive($urandom_range(1, 30), 50);
    end
    writing = 1'b0;
    drive(1000, 50);
    drive(4, 0);

    $display("%0d cycles checked, %0d writes loaded, %0d errors", checks, loads, errors);
    if (loads < 500) begin
      $error("only %0d writes loaded", loads);
      errors++;
    end
    if (errors == 0) begin
      $display("scc_counters_tb: PASS");
    end else begin
      $display("scc_counters_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
