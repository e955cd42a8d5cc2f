module scc_regs (
  input  logic         reg_clk,
  input  logic         reg_rst,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [15:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [15:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  output logic         cfg_tx_enable,
  output logic         cfg_rx_enable,
  output logic [62:0]  cfg_e1_enable,
  output logic [255:0] cfg_ref,
  output logic [63:0]  cfg_idle_word,
  input  logic [255:0] counters,
  output logic         counter_write,
  output logic [2:0]   counter_index,
  output logic [31:0]  counter_wdata,
  output logic [3:0]   counter_wstrb,

  output logic         idx_req,
  output logic         idx_write,
  output logic         idx_table,
  output logic [8:0]   idx_addr,
  output logic         idx_upper,
  output logic [31:0]  idx_wdata,
  output logic [3:0]   idx_wstrb,
  input  logic         idx_ack,
  input  logic [31:0]  idx_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h5CC0_0103;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    INDEX,
    RESPONSE
  } state_t;

  state_t      state;
  logic        write_ready;
  logic        read_ready;
  logic        access_write;

  logic        awvalid_pin;
  logic        wvalid_pin;
  logic        arvalid_pin;
  logic [15:2] awaddr_pin;
  logic [15:2] araddr_pin;
  logic [31:0] wdata_pin;
  logic [3:0]  wstrb_pin;

  logic [15:2] address;
  logic        index_access;
  logic        register_write;
  logic [9:0]  write_index;
  logic [9:0]  read_index;
  logic [31:0] read_value;

  assign s_axil_awready = write_ready;
  assign s_axil_wready  = write_ready;
  assign s_axil_arready = read_ready;
  assign s_axil_bresp   = 2'b00;
  assign s_axil_rresp   = 2'b00;

  // pin registers
  // the payload registers load only while idle, so they keep the accepted
  // transaction after the master has moved on
  always_ff @(posedge reg_clk) begin
    awvalid_pin <= s_axil_awvalid;
    wvalid_pin  <= s_axil_wvalid;
    arvalid_pin <= s_axil_arvalid;
  end

  always_ff @(posedge reg_clk) begin
    if (state == IDLE) begin
      awaddr_pin <= s_axil_awaddr[15:2];
      araddr_pin <= s_axil_araddr[15:2];
      wdata_pin  <= s_axil_wdata;
      wstrb_pin  <= s_axil_wstrb;
    end
  end

  // address decode
  assign address      = access_write ? awaddr_pin : araddr_pin;
  assign index_access = (address[15:12] == 4'h1) | (address[15:12] == 4'h2);

  // transaction sequence
  // bready and rready go from the pins straight into the valid registers,
  // because a response must end at the edge that takes it
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      state         <= IDLE;
      write_ready   <= 1'b0;
      read_ready    <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
      idx_req       <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (awvalid_pin && wvalid_pin) begin
            write_ready <= 1'b1;
            state       <= WRITE_ACCEPT;
          end else if (arvalid_pin) begin
            read_ready <= 1'b1;
            state      <= READ_ACCEPT;
          end
        end
        WRITE_ACCEPT: begin
          write_ready <= 1'b0;
          if (index_access) begin
            state <= INDEX;
          end else begin
            s_axil_bvalid <= 1'b1;
            state         <= RESPONSE;
          end
        end
        READ_ACCEPT: begin
          read_ready <= 1'b0;
          if (index_access) begin
            state <= INDEX;
          end else begin
            s_axil_rvalid <= 1'b1;
            state         <= RESPONSE;
          end
        end
        INDEX: begin
          if (!idx_req && !idx_ack) begin
            idx_req <= 1'b1;
          end else if (idx_req && idx_ack) begin
            idx_req       <= 1'b0;
            s_axil_bvalid <= access_write;
            s_axil_rvalid <= ~access_write;
            state         <= RESPONSE;
          end
        end
        default: begin
          if ((s_axil_bvalid && s_axil_bready) || (s_axil_rvalid && s_axil_rready)) begin
            s_axil_bvalid <= 1'b0;
            s_axil_rvalid <= 1'b0;
            state         <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge reg_clk) begin
    if (state == IDLE) begin
      access_write <= awvalid_pin & wvalid_pin;
    end
  end

  // register writes
  assign write_index    = awaddr_pin[11:2];
  assign register_write = (state == WRITE_ACCEPT) & (awaddr_pin[15:12] == 4'h0);

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      cfg_tx_enable <= 1'b0;
      cfg_rx_enable <= 1'b0;
      cfg_e1_enable <= '0;
      cfg_idle_word <= '1;
      cfg_ref       <= '0;
    end else if (register_write) begin
      if (write_index == 10'd0 && wstrb_pin[0]) begin
        cfg_tx_enable <= wdata_pin[0];
        cfg_rx_enable <= wdata_pin[1];
      end
      for (int b = 0; b < 4; b++) begin
        if (wstrb_pin[b]) begin
          if (write_index == 10'd2) begin
            cfg_e1_enable[8*b +: 8] <= wdata_pin[8*b +: 8];
          end
          if (write_index == 10'd4) begin
            cfg_idle_word[8*b +: 8] <= wdata_pin[8*b +: 8];
          end
          if (write_index == 10'd5) begin
            cfg_idle_word[32 + 8*b +: 8] <= wdata_pin[8*b +: 8];
          end
        end
      end
      // constant slices only: the synthesis front end lost these writes when the slice
      // was selected by write_index
      for (int k = 0; k < 8; k++) begin
        for (int b = 0; b < 4; b++) begin
          if (write_index == 10'(8 + k) && wstrb_pin[b]) begin
            cfg_ref[32*k + 8*b +: 8] <= wdata_pin[8*b +: 8];
          end
        end
      end
      for (int b = 0; b < 3; b++) begin
        if (write_index == 10'd3 && wstrb_pin[b]) begin
          cfg_e1_enable[32 + 8*b +: 8] <= wdata_pin[8*b +: 8];
        end
      end
      if (write_index == 10'd3 && wstrb_pin[3]) begin
        cfg_e1_enable[62:56] <= wdata_pin[30:24];
      end
    end
  end

  // counter writes
  // held for the whole acceptance cycle, two clk cycles; the counters take it once
  assign counter_write = register_write & (write_index[9:3] == 7'd2);
  assign counter_index = write_index[2:0];
  assign counter_wdata = wdata_pin;
  assign counter_wstrb = wstrb_pin;

  // register reads
  // counters are taken at the edge that accepts the read
  assign read_index = araddr_pin[11:2];

  always_comb begin
    read_value = '0;
    if (araddr_pin[15:12] == 4'h0) begin
      case (read_index)
        10'd0: read_value = {30'd0, cfg_rx_enable, cfg_tx_enable};
        10'd1: read_value = BLOCK_ID;
        10'd2: read_value = cfg_e1_enable[31:0];
        10'd3: read_value = {1'b0, cfg_e1_enable[62:32]};
        10'd4: read_value = cfg_idle_word[31:0];
        10'd5: read_value = cfg_idle_word[63:32];
        10'd8, 10'd9, 10'd10, 10'd11, 10'd12, 10'd13, 10'd14, 10'd15: read_value = cfg_ref[32*read_index[2:0] +: 32];
        10'd16, 10'd17, 10'd18, 10'd19, 10'd20, 10'd21, 10'd22, 10'd23: read_value = counters[32*read_index[2:0] +: 32];
        default: read_value = '0;
      endcase
    end
  end

  always_ff @(posedge reg_clk) begin
    if (state == READ_ACCEPT) begin
      s_axil_rdata <= read_value;
    end else if (state == INDEX && idx_ack) begin
      s_axil_rdata <= idx_rdata;
    end
  end

  // index table access
  assign idx_write = access_write;
  assign idx_table = address[13];
  assign idx_addr  = address[11:3];
  assign idx_upper = address[2];
  assign idx_wdata = wdata_pin;
  assign idx_wstrb = wstrb_pin;

endmodule
