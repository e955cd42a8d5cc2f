module scc_sram_2048x64 #(
  parameter bit BIT_MASK = 1'b1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        a_req,
  input  logic        a_write,
  input  logic [10:0] a_addr,
  input  logic [63:0] a_wdata,
  input  logic [63:0] a_mask,

  input  logic        b_req,
  input  logic        b_write,
  input  logic [10:0] b_addr,
  input  logic [63:0] b_wdata,
  input  logic [63:0] b_mask,
  output logic        b_grant,

  input  logic        bist_en,
  input  logic        bist_hit,
  input  logic        bist_read,
  input  logic        bist_pin_write,
  input  logic        bist_pin_read,
  input  logic [10:0] bist_pin_addr,
  input  logic [63:0] bist_pin_wdata,
  input  logic [63:0] bist_pin_mask,

  output logic [63:0] rdata
);

  logic        bist_en_early;
  logic        bist_en_macro;
  logic        bist_en_late;
  logic        guard;

  logic        mem_enable;
  logic        mem_write;
  logic [10:0] mem_addr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_mask;

  logic        bist_mem_enable;

  logic        pin_enable;
  logic        pin_write;
  logic [10:0] pin_addr;
  logic [63:0] pin_wdata;
  logic [63:0] pin_mask;
  logic        pin_bist_en;
  logic        pin_bist_enable;

  logic        read_done;
  logic        capture_clk;
  logic [63:0] dout;

  // bist enable pipeline
  always_ff @(posedge clk) begin
    bist_en_early <= bist_en;
    bist_en_macro <= bist_en_early;
    bist_en_late  <= bist_en_macro;
  end

  // the macro allows no access one cycle before and after A_BIST_EN changes,
  // so both enables stay low while the change passes through the pipeline
  assign guard = (bist_en ^ bist_en_early) | (bist_en_early ^ bist_en_macro) | (bist_en_macro ^ bist_en_late);

  assign b_grant = b_req & ~a_req & ~guard;

  // functional request, port a first
  always_ff @(posedge clk) begin
    if (rst) begin
      mem_enable <= 1'b0;
    end else begin
      mem_enable <= (a_req | b_req) & ~guard;
    end
  end

  always_ff @(posedge clk) begin
    mem_write <= a_req ? a_write : b_write;
    mem_addr  <= a_req ? a_addr : b_addr;
    mem_wdata <= a_req ? a_wdata : b_wdata;
  end

  if (BIT_MASK) begin : g_mask
    always_ff @(posedge clk) begin
      mem_mask <= a_req ? a_mask : b_mask;
    end

    scc_hold_latch #(
      .WIDTH (64)
    ) u_mask_hold (
      .clk (clk),
      .d   (mem_mask),
      .q   (pin_mask)
    );
  end else begin : g_full
    assign pin_mask = '1;
  end

  // bist request, the rest of it registered once for all macros
  always_ff @(posedge clk) begin
    bist_mem_enable <= bist_hit & ~guard;
  end

  // read capture
  // a clock gate holds the capture register, so A_DOUT, the slowest path of
  // the block, reaches its register through no logic
  always_ff @(posedge clk) begin
    read_done <= bist_en_macro ? (bist_mem_enable & bist_read) : (mem_enable & ~mem_write);
  end

  scc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rdata <= dout;
  end

  // the macro's inputs change half a period after the edge that samples them
  scc_hold_latch #(
    .WIDTH (79)
  ) u_input_hold (
    .clk (clk),
    .d   ({mem_enable, mem_write, mem_addr, mem_wdata, bist_en_macro, bist_mem_enable}),
    .q   ({pin_enable, pin_write, pin_addr, pin_wdata, pin_bist_en, pin_bist_enable})
  );

  RM_IHPSG13_1P_2048x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (pin_enable),
    .A_WEN       (pin_write),
    .A_REN       (~pin_write),
    .A_ADDR      (pin_addr),
    .A_DIN       (pin_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (pin_mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (pin_bist_en),
    .A_BIST_MEN  (pin_bist_enable),
    .A_BIST_WEN  (bist_pin_write),
    .A_BIST_REN  (bist_pin_read),
    .A_BIST_ADDR (bist_pin_addr),
    .A_BIST_DIN  (bist_pin_wdata),
    .A_BIST_BM   (bist_pin_mask)
  );

endmodule
