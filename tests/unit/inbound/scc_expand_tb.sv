`timescale 1ns/1ps

module scc_expand_tb #(
  parameter int COMPACT_GROUPS = 128
);

  localparam int WIDTH = 2 * COMPACT_GROUPS;
  localparam int UNITS = 128 / COMPACT_GROUPS;
  localparam int QUARTERS = COMPACT_GROUPS / 32;
  localparam int PACKETS = 300;

  logic             clk = 1'b0;
  logic             rst;
  logic             scan_en = 1'b0;
  logic             go;
  logic [127:0]     active;
  logic             unit_valid;
  logic             unit_half;
  logic [2:0]       unit_frame;
  logic [WIDTH-1:0] unit_data;
  logic             line_valid;
  logic             line_half;
  logic [2:0]       line_frame;
  logic [WIDTH-1:0] line_data;

  logic [WIDTH-1:0] expected_data [$];
  logic [3:0]       expected_tag [$];
  logic [127:0]     model_active;
  int               lines_checked = 0;
  int               errors = 0;
  bit               corrupt;

  always #5.8125 clk = ~clk;

  scc_expand #(
    .COMPACT_GROUPS (COMPACT_GROUPS)
  ) dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .go         (go),
    .active     (active),
    .unit_valid (unit_valid),
    .unit_half  (unit_half),
    .unit_frame (unit_frame),
    .unit_data  (unit_data),
    .line_valid (line_valid),
    .line_half  (line_half),
    .line_frame (line_frame),
    .line_data  (line_data)
  );

  // random bitmap of a given density in percent
  function automatic logic [127:0] random_bitmap(int density);
    logic [127:0] bitmap;
    for (int g = 0; g < 128; g++) begin
      bitmap[g] = ($urandom_range(99) < density);
    end
    return bitmap;
  endfunction

  // packed unit and its expected line
  task automatic make_unit(input logic half, output logic [WIDTH-1:0] packed_data,
                           output logic [WIDTH-1:0] expected);
    packed_data = '0;
    expected = '0;
    for (int q = 0; q < QUARTERS; q++) begin
      int quarter = int'(half) * QUARTERS + q;
      int rank = 0;
      logic [63:0] lane;
      lane = {$urandom, $urandom};
      for (int g = 0; g < 32; g++) begin
        if (model_active[32*quarter + g]) begin
          logic [1:0] value;
          value = 2'($urandom);
          lane[2*rank +: 2] = value;
          expected[64*q + 2*g +: 2] = value;
          rank++;
        end
      end
      packed_data[64*q +: 64] = lane;
    end
  endtask

  // bits of the line that carry an active group
  function automatic logic [WIDTH-1:0] line_mask(logic half);
    logic [WIDTH-1:0] mask;
    for (int g = 0; g < COMPACT_GROUPS; g++) begin
      mask[2*g +: 2] = {2{model_active[int'(half) * COMPACT_GROUPS + g]}};
    end
    return mask;
  endfunction

  // line check
  always @(posedge clk) begin
    if (!rst && go && line_valid) begin
      logic [WIDTH-1:0] expected;
      logic [3:0]       tag;
      if (expected_data.size() == 0) begin
        $error("line with no unit behind it");
        errors++;
      end else begin
        expected = expected_data.pop_front();
        tag = expected_tag.pop_front();
        if ((line_data & line_mask(tag[0])) != expected || {line_frame, line_half} != tag) begin
          $error("line %0d frame %0d half %0d: got %h expected %h under mask %h", lines_checked,
                 line_frame, line_half, line_data, expected, line_mask(tag[0]));
          errors++;
        end
        lines_checked++;
      end
    end
  end

  // inputs change a little after each edge
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  initial begin
    corrupt = $test$plusargs("corrupt");
    rst = 1'b1;
    go = 1'b1;
    unit_valid = 1'b0;
    unit_half = 1'b0;
    unit_frame = '0;
    unit_data = '0;
    active = '0;
    repeat (3) step();
    rst = 1'b0;

    for (int p = 0; p < PACKETS; p++) begin
      int density;
      case (p % 6)
        0: density = 100;
        1: density = 0;
        2: density = 50;
        3: density = 90;
        4: density = 10;
        default: density = $urandom_range(100);
      endcase

      // wait for the previous packet to leave the line register
      while (expected_data.size() != 0) step();
      model_active = random_bitmap(density);
      active = model_active;
      if (corrupt && p == PACKETS / 2) begin
        active[5] = ~model_active[5];
      end
      repeat (2) step();

      for (int f = 0; f < 8; f++) begin
        for (int u = 0; u < UNITS; u++) begin
          logic [WIDTH-1:0] packed_data;
          logic [WIDTH-1:0] expected;
          make_unit(1'(u), packed_data, expected);
          while ($urandom_range(3) == 0) begin
            unit_valid = 1'b0;
            go = ($urandom_range(4) != 0);
            step();
          end
          unit_valid = 1'b1;
          unit_half = 1'(u);
          unit_frame = 3'(f);
          unit_data = packed_data;
          expected_data.push_back(expected);
          expected_tag.push_back({3'(f), 1'(u)});
          go = ($urandom_range(4) != 0);
          step();
          while (!go) begin
            go = ($urandom_range(4) != 0);
            step();
          end
          unit_valid = 1'b0;
        end
      end
    end

    go = 1'b1;
    repeat (4) step();
    if (expected_data.size() != 0) begin
      $error("%0d lines never came out", expected_data.size());
      errors++;
    end
    if (errors != 0) begin
      $display("scc_expand_tb: FAIL, %0d errors in %0d lines at %0d groups", errors, lines_checked, COMPACT_GROUPS);
    end else begin
      $display("scc_expand_tb: PASS, %0d lines at %0d groups", lines_checked, COMPACT_GROUPS);
    end
    $finish;
  end

endmodule
