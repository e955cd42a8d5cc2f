module scc_playout (
  input  logic         clk,
  input  logic         rst,
  input  logic         mbist_active,

  input  logic         tdm_pl_req,
  input  logic [5:0]   tdm_pl_e1,
  input  logic [4:0]   tdm_pl_widx,
  output logic         tdm_pl_valid,
  output logic [63:0]  tdm_pl_data,

  input  logic [63:0]  idle_word,

  output logic         request_valid,
  output logic [5:0]   request_e1,
  output logic         request_last,
  input  logic [1:0]   read_slot,
  input  logic         started,

  output logic [3:0]   jtb_a_req,
  output logic [10:0]  jtb_a_addr,
  input  logic [255:0] jtb_rdata
);

  logic [4:0] request_widx;
  logic [2:0] stage_valid;
  logic [1:0] stage_quarter [3];
  logic [2:0] stage_idle;

  // edge 0: request at the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= tdm_pl_req & ~mbist_active;
    end
  end

  always_ff @(posedge clk) begin
    request_e1   <= tdm_pl_e1;
    request_widx <= tdm_pl_widx;
  end

  // Every request reads its quarter, started or not, so that the rebuild
  // can hold its write on the registered request alone.
  assign request_last = request_widx == 5'd31;
  assign jtb_a_req    = {4{request_valid}} & (4'b0001 << request_widx[1:0]);
  assign jtb_a_addr   = {request_e1, read_slot, request_widx[4:2]};

  // edges 1 to 3: wrapper address, macro, wrapper read data
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], request_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_quarter[0] <= request_widx[1:0];
    stage_quarter[1] <= stage_quarter[0];
    stage_quarter[2] <= stage_quarter[1];
    stage_idle       <= {stage_idle[1:0], ~started | (request_e1 == 6'd63)};
  end

  // edge 4: quarter or idle word at the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      tdm_pl_valid <= 1'b0;
    end else begin
      tdm_pl_valid <= stage_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    tdm_pl_data <= stage_idle[2] ? idle_word : jtb_rdata[64*stage_quarter[2] +: 64];
  end

endmodule
