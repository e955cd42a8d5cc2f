module scc_mbist (
  input  logic         clk,

  input  logic         mbist_en,
  input  logic [3:0]   mbist_sel,
  input  logic [10:0]  mbist_addr,
  input  logic [63:0]  mbist_wdata,
  input  logic [63:0]  mbist_bm,
  input  logic         mbist_men,
  input  logic         mbist_wen,
  input  logic         mbist_ren,
  output logic [63:0]  mbist_rdata,

  output logic         mbist_active,
  output logic [9:0]   bist_hit,
  output logic         stage_write,
  output logic         stage_read,
  output logic [10:0]  stage_addr,
  output logic [63:0]  stage_wdata,
  output logic [63:0]  stage_mask,
  input  logic [639:0] sram_rdata
);

  logic        bist_write;
  logic        bist_read;
  logic [10:0] bist_addr;
  logic [63:0] bist_wdata;
  logic [63:0] bist_mask;

  logic [3:0] select_pin;
  logic       enable_pin;
  logic       read_issue;
  logic [2:0] read_pending;
  logic [3:0] select_pending [3];
  logic [63:0] selected;

  // pin registers
  always_ff @(posedge clk) begin
    mbist_active <= mbist_en;
    select_pin   <= mbist_sel;
    enable_pin   <= mbist_men;
    bist_write   <= mbist_wen;
    bist_read    <= mbist_ren;
    bist_addr    <= mbist_addr;
    bist_wdata   <= mbist_wdata;
    bist_mask    <= mbist_bm;
  end

  // second stage, one for all macros
  always_ff @(posedge clk) begin
    stage_write <= bist_write;
    stage_read  <= bist_read;
    stage_addr  <= bist_addr;
    stage_wdata <= bist_wdata;
    stage_mask  <= bist_mask;
  end

  // macro select
  always_comb begin
    for (int k = 0; k < 10; k++) begin
      bist_hit[k] = enable_pin & (select_pin == 4'(k));
    end
  end

  // read return, four cycles behind the pin registers
  assign read_issue = mbist_active & enable_pin & bist_read & (select_pin < 4'd10);

  always_ff @(posedge clk) begin
    read_pending      <= {read_pending[1:0], read_issue};
    select_pending[0] <= select_pin;
    select_pending[1] <= select_pending[0];
    select_pending[2] <= select_pending[1];
  end

  always_comb begin
    selected = '0;
    for (int k = 0; k < 10; k++) begin
      if (select_pending[2] == 4'(k)) begin
        selected = sram_rdata[64*k +: 64];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending[2]) begin
      mbist_rdata <= selected;
    end
  end

endmodule
