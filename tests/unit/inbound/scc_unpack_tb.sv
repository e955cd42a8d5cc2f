`timescale 1ns/1ps

module scc_unpack_tb #(
  parameter int COMPACT_GROUPS = 128
);

  localparam int WIDTH = 2 * COMPACT_GROUPS;
  localparam int UNITS = 128 / COMPACT_GROUPS;
  localparam int LANES = COMPACT_GROUPS / 32;
  localparam int PACKETS = 400;

  logic             clk = 1'b0;
  logic             rst;
  logic             scan_en = 1'b0;
  logic             go;
  logic             start;
  logic             cancel;
  logic [23:0]      quarter_count;
  logic             emit_ready;
  logic             word_valid;
  logic [63:0]      word_data;
  logic             word_pop;
  logic             busy;
  logic             unit_valid;
  logic             unit_half;
  logic [2:0]       unit_frame;
  logic [WIDTH-1:0] unit_data;

  logic [63:0]      words [$];
  logic [WIDTH-1:0] expected_data [$];
  logic [WIDTH-1:0] expected_mask [$];
  logic [3:0]       expected_tag [$];
  int               words_popped;
  int               units_checked = 0;
  int               errors = 0;
  bit               corrupt;
  bit               feeding = 1'b0;

  always #5.8125 clk = ~clk;

  scc_unpack #(
    .COMPACT_GROUPS (COMPACT_GROUPS)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .go            (go),
    .start         (start),
    .cancel         (cancel),
    .quarter_count (quarter_count),
    .emit_ready    (emit_ready),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_pop      (word_pop),
    .busy          (busy),
    .unit_valid    (unit_valid),
    .unit_half     (unit_half),
    .unit_frame    (unit_frame),
    .unit_data     (unit_data)
  );

  // payload stream of one packet and the units it must give
  task automatic make_packet(input logic [127:0] bitmap);
    logic [1:0] symbols [$];
    int count = $countones(bitmap);
    for (int q = 0; q < 4; q++) begin
      quarter_count[6*q +: 6] = 6'($countones(bitmap[32*q +: 32]));
    end
    for (int f = 0; f < 8; f++) begin
      logic [255:0] line;
      logic [255:0] mask;
      line = '0;
      mask = '0;
      for (int q = 0; q < 4; q++) begin
        int rank = 0;
        for (int g = 0; g < 32; g++) begin
          if (bitmap[32*q + g]) begin
            logic [1:0] value;
            value = 2'($urandom);
            symbols.push_back(value);
            line[64*q + 2*rank +: 2] = value;
            mask[64*q + 2*rank +: 2] = 2'b11;
            rank++;
          end
        end
      end
      for (int u = 0; u < UNITS; u++) begin
        expected_data.push_back(WIDTH'(line >> (WIDTH * u)));
        expected_mask.push_back(WIDTH'(mask >> (WIDTH * u)));
        expected_tag.push_back({3'(f), 1'(u)});
      end
    end
    for (int w = 0; w < (count + 3) / 4; w++) begin
      logic [63:0] word;
      word = {$urandom, $urandom};
      for (int s = 0; s < 32; s++) begin
        if (32 * w + s < symbols.size()) begin
          word[2*s +: 2] = symbols[32*w + s];
        end
      end
      words.push_back(word);
    end
  endtask

  function automatic logic [127:0] random_bitmap(int density);
    logic [127:0] bitmap;
    for (int g = 0; g < 128; g++) begin
      bitmap[g] = ($urandom_range(999) < density);
    end
    return bitmap;
  endfunction

  // words, units and random stalls
  always @(posedge clk) begin
    if (!rst && word_pop) begin
      if (!word_valid || words.size() == 0) begin
        $error("word taken that was not offered");
        errors++;
      end else begin
        void'(words.pop_front());
        words_popped++;
      end
    end
    if (!rst && go && unit_valid) begin
      logic [WIDTH-1:0] expected;
      logic [WIDTH-1:0] mask;
      logic [3:0]       tag;
      if (expected_data.size() == 0) begin
        $error("unit with no packet behind it");
        errors++;
      end else begin
        expected = expected_data.pop_front();
        mask = expected_mask.pop_front();
        tag = expected_tag.pop_front();
        if ((unit_data & mask) != expected || {unit_frame, unit_half} != tag) begin
          $error("unit %0d frame %0d half %0d: got %h expected %h under mask %h", units_checked,
                 unit_frame, unit_half, unit_data, expected, mask);
          errors++;
        end
        units_checked++;
      end
    end
    #1;
    go = ($urandom_range(5) != 0);
    emit_ready = ($urandom_range(3) != 0);
    word_valid = feeding && words.size() != 0 && ($urandom_range(4) != 0);
    word_data = (words.size() != 0) ? words[0] : {$urandom, $urandom};
  end

  task automatic step();
    @(posedge clk);
    #2;
  endtask

  initial begin
    corrupt = $test$plusargs("corrupt");
    rst = 1'b1;
    start = 1'b0;
    cancel = 1'b0;
    quarter_count = '0;
    repeat (3) step();
    rst = 1'b0;

    for (int p = 0; p < PACKETS; p++) begin
      logic [127:0] bitmap;
      bit           cut;
      int           timeout;
      case (p % 8)
        0: bitmap = '1;
        1: bitmap = '0;
        2: bitmap = random_bitmap(500);
        3: bitmap = random_bitmap(20);
        4: bitmap = random_bitmap(950);
        5: bitmap = 128'(1) << $urandom_range(127);
        6: bitmap = {4{32'($urandom) & 32'($urandom)}};
        default: bitmap = random_bitmap($urandom_range(1000));
      endcase
      cut = ($urandom_range(9) == 0);

      words_popped = 0;
      make_packet(bitmap);
      if (corrupt && p == PACKETS / 2) begin
        quarter_count[5:0] = quarter_count[5:0] ^ 6'd1;
      end
      start = 1'b1;
      feeding = 1'b1;
      step();
      start = 1'b0;

      // the unpack must take exactly the payload words and give every unit
      timeout = 0;
      while (busy && timeout < 2000) begin
        if (cut && timeout == 20) begin
          cancel = 1'b1;
          step();
          cancel = 1'b0;
          if (busy) begin
            $error("still busy after a cancel");
            errors++;
          end
          break;
        end
        step();
        timeout++;
      end
      feeding = 1'b0;
      if (!cut || timeout < 20) begin
        if (busy || words.size() != 0 || expected_data.size() != 0) begin
          $error("packet %0d: busy %0d, %0d words and %0d units left after %0d cycles", p, busy,
                 words.size(), expected_data.size(), timeout);
          errors++;
        end
      end
      words.delete();
      expected_data.delete();
      expected_mask.delete();
      expected_tag.delete();
      repeat (2) step();
    end

    if (errors != 0) begin
      $display("scc_unpack_tb: FAIL, %0d errors in %0d units at %0d groups", errors, units_checked, COMPACT_GROUPS);
    end else begin
      $display("scc_unpack_tb: PASS, %0d units at %0d groups", units_checked, COMPACT_GROUPS);
    end
    $finish;
  end

endmodule
