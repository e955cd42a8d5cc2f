`timescale 1ns/1ps

module compact_tb;

  parameter int COMPACT_GROUPS = 128;
  parameter int MASKS = 300;

  localparam int GROUPS = COMPACT_GROUPS;
  localparam int PARTS = 128 / GROUPS;
  localparam int WIDTH = 2 * GROUPS;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic flush = 1'b0;
  logic [127:0] mask;
  logic mask_load = 1'b0;
  logic [7:0] active_count;
  logic line_valid;
  logic line_last;
  logic [255:0] line;
  logic line_done;
  logic loaded;
  logic empty;
  logic out_valid;
  logic out_last;
  logic [$clog2(GROUPS):0] out_count;
  logic [WIDTH-1:0] out_data;
  logic out_take;

  scc_compact #(
    .COMPACT_GROUPS (COMPACT_GROUPS)
  ) dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .flush        (flush),
    .mask         (mask),
    .mask_load    (mask_load),
    .active_count (active_count),
    .line_valid   (line_valid),
    .line_last    (line_last),
    .line         (line),
    .line_done    (line_done),
    .loaded       (loaded),
    .empty        (empty),
    .out_valid    (out_valid),
    .out_last     (out_last),
    .out_count    (out_count),
    .out_data     (out_data),
    .out_take     (out_take)
  );

  always #5 clk = !clk;

  // reads arrive three cycles after their request
  logic         request;
  logic         request_last;
  logic [255:0] request_line;
  logic [2:0]   pipe_valid;
  logic [2:0]   pipe_last;
  logic [255:0] pipe_line [3];

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[1:0], request};
    end
    pipe_last <= {pipe_last[1:0], request_last};
    pipe_line[0] <= request_line;
    pipe_line[1] <= pipe_line[0];
    pipe_line[2] <= pipe_line[1];
  end

  assign line_valid = pipe_valid[2];
  assign line_last = pipe_last[2];
  assign line = pipe_line[2];

  // expected parts
  logic [WIDTH-1:0] expect_data [$];
  int               expect_count [$];
  logic             expect_last [$];
  int               take_percent;
  int               errors = 0;
  int               checked = 0;

  function automatic logic [WIDTH-1:0] compact_part(logic [255:0] data, logic [127:0] bits, int p);
    logic [WIDTH-1:0] result = '0;
    int r = 0;
    for (int g = 0; g < GROUPS; g++)
      if (bits[p*GROUPS + g]) begin
        result[2*r +: 2] = data[2*(p*GROUPS + g) +: 2];
        r++;
      end
    return result;
  endfunction

  function automatic int part_count(logic [127:0] bits, int p);
    int n = 0;
    for (int g = 0; g < GROUPS; g++)
      n += int'(bits[p*GROUPS + g]);
    return n;
  endfunction

  task automatic expect_line(logic [255:0] data, logic last);
    int final_part = 0;
    for (int p = 0; p < PARTS; p++)
      if (part_count(mask, p) != 0)
        final_part = p;
    for (int p = 0; p < PARTS; p++)
      if (part_count(mask, p) != 0) begin
        expect_data.push_back(compact_part(data, mask, p));
        expect_count.push_back(part_count(mask, p));
        expect_last.push_back(last && p == final_part);
      end
  endtask

  int take_roll;

  always @(negedge clk)
    take_roll = $urandom_range(99);

  assign out_take = out_valid && take_roll < take_percent;

  always @(posedge clk) begin
    if (!rst && !flush && out_take) begin
      if (expect_data.size() == 0) begin
        $error("output with nothing expected");
        errors++;
      end else begin
        if (out_data !== expect_data[0] || int'(out_count) != expect_count[0] || out_last !== expect_last[0]) begin
          $error("part %0d: data %h count %0d last %0b, expected %h count %0d last %0b",
                 checked, out_data, out_count, out_last, expect_data[0], expect_count[0], expect_last[0]);
          errors++;
        end
        void'(expect_data.pop_front());
        void'(expect_count.pop_front());
        void'(expect_last.pop_front());
        checked++;
      end
    end
  end

  int credits;
  int in_flight;

  always @(posedge clk) begin
    if (rst || flush)
      in_flight <= 0;
    else
      in_flight <= in_flight + int'(request) - int'(line_valid);
  end

  function automatic logic [127:0] random_mask();
    logic [127:0] bits;
    int density = $urandom_range(4);
    for (int w = 0; w < 4; w++)
      bits[32*w +: 32] = $urandom();
    case (density)
      0: bits = '1;
      1: bits = bits & {4{$urandom()}};
      2: bits = bits | {4{$urandom()}};
      3: bits[63:0] = (PARTS == 2 && $urandom_range(1) == 1) ? 64'd0 : bits[63:0];
      default: bits[127:64] = (PARTS == 2 && $urandom_range(1) == 1) ? 64'd0 : bits[127:64];
    endcase
    if ($urandom_range(20) == 0)
      bits = 128'd1 << $urandom_range(127);
    return bits;
  endfunction

  initial begin
    request = 1'b0;
    request_last = 1'b0;
    request_line = '0;
    take_percent = 60;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    for (int m = 0; m < MASKS; m++) begin
      automatic int lines = $urandom_range(1, 8);
      // the mask may change once no line of the previous one is ahead of the network
      while (loaded || in_flight != 0)
        @(negedge clk);
      mask = random_mask();
      mask_load = 1'b1;
      @(negedge clk);
      mask_load = 1'b0;
      take_percent = $urandom_range(1) == 1 ? 100 : $urandom_range(10, 90);
      repeat (3) @(negedge clk);
      if (active_count != 8'(part_count(mask, 0) + part_count(mask, PARTS - 1) * (PARTS - 1))) begin
        $error("mask %0d: count %0d", m, active_count);
        errors++;
      end
      if (mask == '0)
        continue;
      for (int l = 0; l < lines; l++) begin
        automatic logic [255:0] data;
        for (int w = 0; w < 8; w++)
          data[32*w +: 32] = $urandom();
        while (credits == 0)
          @(negedge clk);
        request = 1'b1;
        request_last = (l == lines - 1);
        request_line = data;
        expect_line(data, l == lines - 1);
        @(negedge clk);
        request = 1'b0;
      end
      if (m == MASKS / 2) begin
        flush = 1'b1;
        @(negedge clk);
        flush = 1'b0;
        expect_data.delete();
        expect_count.delete();
        expect_last.delete();
      end
    end
    while (expect_data.size() != 0 && errors < 10)
      @(negedge clk);
    repeat (10) @(negedge clk);
    if (!empty) begin
      $error("network not empty at the end");
      errors++;
    end
    if (errors != 0)
      $display("compact_tb: FAIL, %0d errors in %0d parts at %0d groups", errors, checked, GROUPS);
    else
      $display("compact_tb: PASS, %0d parts checked at %0d groups", checked, GROUPS);
    $finish;
  end

  always @(posedge clk) begin
    if (rst || flush)
      credits <= 2;
    else
      credits <= credits - int'(request) + int'(line_done);
  end

  always @(posedge clk) begin
    if (!rst && line_valid && dut.in_valid && !dut.in_step) begin
      $error("line arrived at a full input slot");
      errors++;
    end
  end

endmodule
