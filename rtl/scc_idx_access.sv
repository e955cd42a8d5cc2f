module scc_idx_access (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        mbist_active,

  input  logic        idx_req,
  input  logic        idx_write,
  input  logic        idx_table,
  input  logic [8:0]  idx_addr,
  input  logic        idx_upper,
  input  logic [31:0] idx_wdata,
  input  logic [3:0]  idx_wstrb,
  output logic        idx_ack,
  output logic [31:0] idx_rdata,

  output logic        near_req,
  output logic        far_req,
  output logic        mem_write,
  output logic [8:0]  mem_addr,
  output logic [63:0] mem_wdata,
  output logic [63:0] mem_mask,
  input  logic        near_grant,
  input  logic        far_grant,
  input  logic [63:0] near_rdata,
  input  logic [63:0] far_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    READ_ISSUED,
    READ_MACRO,
    READ_DATA,
    DONE
  } state_t;

  state_t      state;
  logic        requesting;
  logic        granted;
  logic [63:0] table_rdata;

  // macro request
  assign requesting = (state == REQUEST) & idx_req & ~rst & ~mbist_active;
  assign near_req   = requesting & ~idx_table;
  assign far_req    = requesting & idx_table;
  assign granted    = idx_table ? far_grant : near_grant;

  assign mem_write = idx_write;
  assign mem_addr  = idx_addr;
  assign mem_wdata = {idx_wdata, idx_wdata};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      mem_mask[8*b +: 8]      = {8{idx_wstrb[b] & ~idx_upper}};
      mem_mask[32 + 8*b +: 8] = {8{idx_wstrb[b] & idx_upper}};
    end
  end

  // a falling request ends every state, so an access that rst cut short and
  // then repeated never answers a later request
  always_ff @(posedge clk) begin
    if (rst || !idx_req) begin
      state   <= IDLE;
      idx_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          state <= REQUEST;
        end
        REQUEST: begin
          if (granted) begin
            state   <= idx_write ? DONE : READ_ISSUED;
            idx_ack <= idx_write;
          end
        end
        READ_ISSUED: begin
          state <= READ_MACRO;
        end
        READ_MACRO: begin
          state <= READ_DATA;
        end
        READ_DATA: begin
          state   <= DONE;
          idx_ack <= 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // read data, held for the register side
  assign table_rdata = idx_table ? far_rdata : near_rdata;

  logic rdata_clk;

  scc_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (state == READ_DATA),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    idx_rdata <= idx_upper ? table_rdata[63:32] : table_rdata[31:0];
  end

endmodule
