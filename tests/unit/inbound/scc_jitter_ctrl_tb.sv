`timescale 1ns/1ps

module scc_jitter_ctrl_tb;

  localparam int CYCLES = 200000;

  logic       clk = 1'b0;
  logic       rst;
  logic       request_valid;
  logic [5:0] request_e1;
  logic       request_last;
  logic [1:0] read_slot;
  logic       started;
  logic [5:0] alloc_e1;
  logic [1:0] alloc_slot;
  logic       alloc_full;
  logic       commit;
  logic [5:0] commit_e1;
  logic       ev_slip_repeat;

  int         model_slot [64];
  int         model_count [64];
  bit         model_started [64];
  bit         slip_expected = 1'b0;
  int         errors = 0;
  int         slips = 0;
  int         advances = 0;
  int         both = 0;
  bit         corrupt;

  always #5.8125 clk = ~clk;

  scc_jitter_ctrl dut (
    .clk            (clk),
    .rst            (rst),
    .request_valid  (request_valid),
    .request_e1     (request_e1),
    .request_last   (request_last),
    .read_slot      (read_slot),
    .started        (started),
    .alloc_e1       (alloc_e1),
    .alloc_slot     (alloc_slot),
    .alloc_full     (alloc_full),
    .commit         (commit),
    .commit_e1      (commit_e1),
    .ev_slip_repeat (ev_slip_repeat)
  );

  // a few e1 take most of the traffic, so commits and advances meet
  function automatic logic [5:0] pick_e1();
    case ($urandom_range(9))
      0: return 6'd63;
      1, 2: return 6'($urandom_range(62));
      default: return 6'($urandom_range(3));
    endcase
  endfunction

  task automatic reset_model();
    for (int i = 0; i < 64; i++) begin
      model_slot[i] = 0;
      model_count[i] = 0;
      model_started[i] = 1'b0;
    end
    slip_expected = 1'b0;
  endtask

  initial begin
    corrupt = $test$plusargs("corrupt");
    rst = 1'b1;
    request_valid = 1'b0;
    request_e1 = '0;
    request_last = 1'b0;
    alloc_e1 = '0;
    commit = 1'b0;
    commit_e1 = '0;
    reset_model();
    repeat (3) @(posedge clk);
    #1 rst = 1'b0;

    for (int c = 0; c < CYCLES; c++) begin
      int  e1;
      int  target;
      bit  interval_end;
      bit  advance;
      bit  add;

      // inputs of this cycle
      request_valid = ($urandom_range(2) != 0);
      request_e1 = pick_e1();
      request_last = ($urandom_range(3) == 0);
      alloc_e1 = pick_e1();
      target = int'(pick_e1());
      commit = ($urandom_range(2) == 0) && target != 63 && model_count[target] < 4;
      commit_e1 = 6'(target);
      if (corrupt && c >= CYCLES / 2 && c < CYCLES / 2 + 50) begin
        commit_e1 = 6'(target) ^ 6'd1;
      end
      if (c % 5000 == 4999) begin
        rst = 1'b1;
      end
      #1;

      // lookups against the model
      e1 = int'(request_e1);
      if (!rst) begin
        if (e1 != 63 && (read_slot != 2'(model_slot[e1]) || started != model_started[e1])) begin
          $error("cycle %0d e1 %0d: read slot %0d started %0d, expected %0d %0d", c, e1, read_slot,
                 started, model_slot[e1], model_started[e1]);
          errors++;
        end
        if (alloc_e1 != 63 && (alloc_slot != 2'(model_slot[alloc_e1] + model_count[alloc_e1]) ||
                               alloc_full != (model_count[alloc_e1] == 4))) begin
          $error("cycle %0d e1 %0d: allocation %0d full %0d, expected %0d %0d", c, alloc_e1,
                 alloc_slot, alloc_full, 2'(model_slot[alloc_e1] + model_count[alloc_e1]),
                 model_count[alloc_e1] == 4);
          errors++;
        end
        if (ev_slip_repeat != slip_expected) begin
          $error("cycle %0d: slip event %0d, expected %0d", c, ev_slip_repeat, slip_expected);
          errors++;
        end
      end

      // model update at the edge
      @(posedge clk);
      if (rst) begin
        reset_model();
      end else begin
        interval_end = request_valid && request_last && e1 != 63;
        advance = interval_end && model_started[e1] && model_count[e1] >= 2;
        add = commit;
        slip_expected = interval_end && model_started[e1] && model_count[e1] < 2;
        if (interval_end && !model_started[e1] && model_count[e1] >= 2) begin
          model_started[e1] = 1'b1;
        end
        if (advance && add && target == e1) begin
          both++;
        end
        if (advance) begin
          model_slot[e1] = (model_slot[e1] + 1) % 4;
          model_count[e1]--;
          advances++;
        end
        if (add) begin
          model_count[target]++;
        end
        slips += int'(slip_expected);
      end
      #1;
      rst = 1'b0;
    end

    if (errors != 0) begin
      $display("scc_jitter_ctrl_tb: FAIL, %0d errors", errors);
    end else begin
      $display("scc_jitter_ctrl_tb: PASS, %0d advances, %0d slips, %0d commits with an advance", advances,
               slips, both);
    end
    $finish;
  end

endmodule
