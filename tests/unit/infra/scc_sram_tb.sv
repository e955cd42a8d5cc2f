`timescale 1ns/1ps

module scc_sram_tb;

  localparam real PERIOD = 11.625;
  localparam int  UNITS = 3;
  localparam int  SCRATCH = 100;

  logic        clk = 1'b0;
  logic        rst;
  logic        scan_en = 1'b0;

  logic        a_req;
  logic        a_write;
  logic [10:0] a_addr;
  logic [63:0] a_wdata;
  logic [63:0] a_mask;
  logic        b_req;
  logic        b_write;
  logic [10:0] b_addr;
  logic [63:0] b_wdata;
  logic [63:0] b_mask;

  logic        bist_en;
  logic        bist_hit;
  logic        bist_write;
  logic        bist_read;
  logic [10:0] bist_addr;
  logic [63:0] bist_wdata;
  logic [63:0] bist_mask;

  logic        stage_write;
  logic        stage_read;
  logic [10:0] stage_addr;
  logic [63:0] stage_wdata;
  logic [63:0] stage_mask;
  logic [140:0] bist_pins;

  logic [UNITS-1:0] b_grant;
  logic [63:0]      rdata [UNITS];

  always #(PERIOD / 2.0) clk = ~clk;

  // the bist stage and pin latches that the top gives all macros
  always_ff @(posedge clk) begin
    stage_write <= bist_write;
    stage_read  <= bist_read;
    stage_addr  <= bist_addr;
    stage_wdata <= bist_wdata;
    stage_mask  <= bist_mask;
  end

  scc_hold_latch #(
    .WIDTH (141)
  ) u_bist_hold (
    .clk (clk),
    .d   ({stage_write, stage_read, stage_addr, stage_wdata, stage_mask}),
    .q   (bist_pins)
  );

  // units under test, as the top uses them
  scc_sram_512x64 u_small (
    .clk(clk), .rst(rst), .scan_en(scan_en),
    .a_req(a_req), .a_write(a_write), .a_addr(a_addr[8:0]), .a_wdata(a_wdata), .a_mask(a_mask),
    .b_req(b_req), .b_write(b_write), .b_addr(b_addr[8:0]), .b_wdata(b_wdata), .b_mask(b_mask),
    .b_grant(b_grant[0]),
    .bist_en(bist_en), .bist_hit(bist_hit), .bist_read(stage_read),
    .bist_pin_write(bist_pins[140]), .bist_pin_read(bist_pins[139]), .bist_pin_addr(bist_pins[138:128]),
    .bist_pin_wdata(bist_pins[127:64]), .bist_pin_mask(bist_pins[63:0]),
    .rdata(rdata[0])
  );

  scc_sram_1024x64 #(.BIT_MASK(1'b0)) u_middle (
    .clk(clk), .rst(rst), .scan_en(scan_en),
    .a_req(a_req), .a_write(a_write), .a_addr(a_addr[9:0]), .a_wdata(a_wdata), .a_mask(a_mask),
    .b_req(b_req), .b_write(b_write), .b_addr(b_addr[9:0]), .b_wdata(b_wdata), .b_mask(b_mask),
    .b_grant(b_grant[1]),
    .bist_en(bist_en), .bist_hit(bist_hit), .bist_read(stage_read),
    .bist_pin_write(bist_pins[140]), .bist_pin_read(bist_pins[139]), .bist_pin_addr(bist_pins[138:128]),
    .bist_pin_wdata(bist_pins[127:64]), .bist_pin_mask(bist_pins[63:0]),
    .rdata(rdata[1])
  );

  scc_sram_2048x64 #(.BIT_MASK(1'b0)) u_large (
    .clk(clk), .rst(rst), .scan_en(scan_en),
    .a_req(a_req), .a_write(a_write), .a_addr(a_addr), .a_wdata(a_wdata), .a_mask(a_mask),
    .b_req(b_req), .b_write(b_write), .b_addr(b_addr), .b_wdata(b_wdata), .b_mask(b_mask),
    .b_grant(b_grant[2]),
    .bist_en(bist_en), .bist_hit(bist_hit), .bist_read(stage_read),
    .bist_pin_write(bist_pins[140]), .bist_pin_read(bist_pins[139]), .bist_pin_addr(bist_pins[138:128]),
    .bist_pin_wdata(bist_pins[127:64]), .bist_pin_mask(bist_pins[63:0]),
    .rdata(rdata[2])
  );

  // reference memories
  logic [63:0] memory [UNITS][2048];
  int          address_bits [UNITS] = '{9, 10, 11};
  bit          bit_mask [UNITS] = '{1'b1, 1'b0, 1'b0};

  int          cycle = 0;
  int          errors = 0;
  int          reads_checked = 0;
  bit          window = 1'b0;
  bit          bist_mode = 1'b0;

  typedef struct {
    int          due;
    bit          checked;
    logic [63:0] value [UNITS];
  } read_t;

  read_t       pending [$];
  bit          hold_valid = 1'b0;
  int          quiet = 0;
  logic [63:0] hold_value [UNITS];

  function automatic logic [63:0] merge(logic [63:0] old, logic [63:0] data, logic [63:0] mask, bit masked);
    if (!masked) begin
      return data;
    end
    return (old & ~mask) | (data & mask);
  endfunction

  function automatic int wrap(int unit, logic [10:0] address);
    return int'(address) & ((1 << address_bits[unit]) - 1);
  endfunction

  // model of each edge
  always @(posedge clk) begin
    bit          do_op;
    bit          op_write;
    bit          op_read;
    logic [10:0] op_addr;
    logic [63:0] op_data;
    logic [63:0] op_mask;
    read_t       entry;

    cycle++;

    // reads near a BIST enable change are not modelled, so hold checks
    // restart with the first read after it
    if (window) begin
      quiet = 4;
    end else if (quiet > 0) begin
      quiet--;
    end
    if (quiet > 0) begin
      hold_valid = 1'b0;
    end

    // read data due now, then held
    if (pending.size() > 0 && pending[0].due == cycle) begin
      entry = pending.pop_front();
      if (entry.checked) begin
        for (int u = 0; u < UNITS; u++) begin
          if (rdata[u] !== entry.value[u]) begin
            $error("cycle %0d unit %0d: read %h, expected %h", cycle, u, rdata[u], entry.value[u]);
            errors++;
          end
          hold_value[u] = entry.value[u];
        end
        reads_checked++;
        hold_valid = 1'b1;
      end else begin
        hold_valid = 1'b0;
      end
    end else if (hold_valid && quiet == 0) begin
      for (int u = 0; u < UNITS; u++) begin
        if (rdata[u] !== hold_value[u]) begin
          $error("cycle %0d unit %0d: read data %h not held at %h", cycle, u, rdata[u], hold_value[u]);
          errors++;
        end
      end
    end

    // grant
    if (!window) begin
      for (int u = 0; u < UNITS; u++) begin
        if (b_grant[u] !== (b_req & ~a_req)) begin
          $error("cycle %0d unit %0d: b_grant %b with a_req %b b_req %b", cycle, u, b_grant[u], a_req, b_req);
          errors++;
        end
      end
    end else begin
      for (int u = 0; u < UNITS; u++) begin
        if (b_grant[u] && !(b_req && !a_req)) begin
          $error("cycle %0d unit %0d: b_grant without a lone b_req", cycle, u);
          errors++;
        end
      end
    end

    // the operation taken at this edge
    do_op = 1'b0;
    if (bist_mode) begin
      if (bist_hit) begin
        do_op    = 1'b1;
        op_write = bist_write;
        op_read  = bist_read;
        op_addr  = bist_addr;
        op_data  = bist_wdata;
        op_mask  = bist_mask;
      end
    end else if (!rst && (a_req || b_req)) begin
      do_op    = 1'b1;
      op_write = a_req ? a_write : b_write;
      op_read  = !op_write;
      op_addr  = a_req ? a_addr : b_addr;
      op_data  = a_req ? a_wdata : b_wdata;
      op_mask  = a_req ? a_mask : b_mask;
    end

    if (do_op) begin
      entry.due = cycle + 3;
      entry.checked = !window;
      for (int u = 0; u < UNITS; u++) begin
        int word;
        word = wrap(u, op_addr);
        if (op_write && !window) begin
          memory[u][word] = merge(memory[u][word], op_data, op_mask, bist_mode || bit_mask[u]);
        end
        entry.value[u] = memory[u][word];
      end
      if (op_read) begin
        pending.push_back(entry);
      end
    end
  end

  // no macro access around a change of A_BIST_EN
  logic [UNITS-1:0] en_seen [3];
  logic [UNITS-1:0] access_seen [3];
  int               changes_seen = 0;

  always @(posedge clk) begin
    logic [UNITS-1:0] en_now;
    logic [UNITS-1:0] access_now;
    en_now     = {u_large.u_sram.A_BIST_EN, u_middle.u_sram.A_BIST_EN, u_small.u_sram.A_BIST_EN};
    access_now = {u_large.u_sram.A_MEN | u_large.u_sram.A_BIST_MEN,
                  u_middle.u_sram.A_MEN | u_middle.u_sram.A_BIST_MEN,
                  u_small.u_sram.A_MEN | u_small.u_sram.A_BIST_MEN};
    en_seen[2]     = en_seen[1];
    en_seen[1]     = en_seen[0];
    en_seen[0]     = en_now;
    access_seen[2] = access_seen[1];
    access_seen[1] = access_seen[0];
    access_seen[0] = access_now;
    // the change is between the edges seen as en_seen[2] and en_seen[1]
    if (cycle > 4) begin
      for (int u = 0; u < UNITS; u++) begin
        if (en_seen[2][u] !== en_seen[1][u]) begin
          changes_seen++;
          if (access_seen[2][u] || access_seen[1][u] || access_seen[0][u]) begin
            $error("cycle %0d unit %0d: access next to a BIST enable change", cycle, u);
            errors++;
          end
        end
      end
    end
  end

  // stimulus
  task automatic idle_inputs();
    a_req     = 1'b0;
    b_req     = 1'b0;
    bist_hit  = 1'b0;
  endtask

  task automatic random_functional(int cycles, bit scratch, int address_range);
    repeat (cycles) begin
      @(posedge clk);
      #1;
      a_req   = ($urandom_range(0, 99) < 45);
      b_req   = ($urandom_range(0, 99) < 45);
      a_write = $urandom_range(0, 1);
      b_write = $urandom_range(0, 1);
      a_addr  = scratch ? 11'(SCRATCH) : random_address(address_range);
      b_addr  = scratch ? 11'(SCRATCH) : random_address(address_range);
      a_wdata = {$urandom, $urandom};
      b_wdata = {$urandom, $urandom};
      a_mask  = {$urandom, $urandom};
      b_mask  = {$urandom, $urandom};
      bist_hit   = ($urandom_range(0, 99) < 30);
      if (scratch) begin
        a_req    = 1'b1;
        bist_hit = 1'b1;
      end
      bist_write = $urandom_range(0, 1);
      bist_read  = $urandom_range(0, 1);
      bist_addr  = scratch ? 11'(SCRATCH) : random_address(address_range);
      bist_wdata = {$urandom, $urandom};
      bist_mask  = {$urandom, $urandom};
    end
  endtask

  // low and high words of each size, so that every address bit is used
  function automatic logic [10:0] random_address(int address_range);
    logic [10:0] address;
    address = 11'($urandom_range(0, address_range - 1));
    if ($urandom_range(0, 1)) begin
      address = ~address;
    end
    return address;
  endfunction

  task automatic fill();
    for (int w = 0; w < 16; w++) begin
      for (int high = 0; high < 2; high++) begin
        @(posedge clk);
        #1;
        idle_inputs();
        b_req   = 1'b1;
        b_write = 1'b1;
        b_addr  = high ? ~11'(w) : 11'(w);
        b_wdata = {$urandom, $urandom};
        b_mask  = '1;
      end
    end
    @(posedge clk);
    #1;
    idle_inputs();
  endtask

  task automatic change_bist(bit value);
    // accesses around the change go to a scratch word and are not checked
    @(posedge clk);
    #1;
    window = 1'b1;
    random_functional(2, 1'b1, 1);
    bist_en = value;
    random_functional(8, 1'b1, 1);
    @(posedge clk);
    #1;
    idle_inputs();
    bist_mode = value;
    @(posedge clk);
    #1;
    window = 1'b0;
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    rst     = 1'b1;
    bist_en = 1'b0;
    idle_inputs();
    a_write = 1'b0;
    b_write = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    rst = 1'b0;

    fill();
    random_functional(3000, 1'b0, 16);

    // rst drops requests but keeps contents
    @(posedge clk);
    #1;
    rst = 1'b1;
    random_functional(5, 1'b0, 16);
    @(posedge clk);
    #1;
    rst = 1'b0;
    random_functional(500, 1'b0, 16);

    // bist mode, entered and left in rst as the block does, then outside
    // it, where the guard alone keeps requests off the macro
    @(posedge clk);
    #1;
    rst = 1'b1;
    change_bist(1'b1);
    random_functional(2000, 1'b0, 16);
    change_bist(1'b0);
    @(posedge clk);
    #1;
    rst = 1'b0;
    random_functional(2000, 1'b0, 16);
    change_bist(1'b1);
    random_functional(500, 1'b0, 16);
    change_bist(1'b0);
    random_functional(500, 1'b0, 16);

    repeat (6) @(posedge clk);
    if (changes_seen != 4 * UNITS) begin
      $error("saw %0d BIST enable changes, expected %0d", changes_seen, 4 * UNITS);
      errors++;
    end
    $display("%0d reads checked, %0d errors", reads_checked, errors);
    if (errors == 0) begin
      $display("scc_sram_tb: PASS");
    end else begin
      $display("scc_sram_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
