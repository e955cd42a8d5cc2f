module scc_rx (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        mbist_active,
  input  logic        tdm_rx_valid,
  input  logic        tdm_rx_ivl,
  input  logic [5:0]  tdm_rx_e1,
  input  logic [4:0]  tdm_rx_widx,
  input  logic [63:0] tdm_rx_data,
  output logic [3:0]  ivb_a_req,
  output logic [9:0]  ivb_a_addr,
  output logic [63:0] ivb_a_wdata,
  output logic        writing,
  output logic        interval_end,
  output logic        read_half,
  output logic [62:0] short_interval
);

  // pin registers
  logic        valid_q;
  logic        ivl_q;
  logic [5:0]  e1_q;
  logic [4:0]  widx_q;
  logic [63:0] data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      ivl_q <= 1'b0;
    end else begin
      valid_q <= tdm_rx_valid;
      ivl_q <= tdm_rx_ivl;
    end
  end

  always_ff @(posedge clk) begin
    e1_q <= tdm_rx_e1;
    widx_q <= tdm_rx_widx;
    data_q <= tdm_rx_data;
  end

  // interval buffer write
  logic take;
  logic ivl_take;
  logic write_half;

  assign take = valid_q && e1_q != 6'd63 && !mbist_active;
  assign ivl_take = ivl_q && !mbist_active;
  assign writing = take;

  for (genvar q = 0; q < 4; q++) begin : quarters
    assign ivb_a_req[q] = take && widx_q[1:0] == 2'(q);
  end

  assign ivb_a_addr = {write_half, e1_q, widx_q[4:2]};
  assign ivb_a_wdata = data_q;
  assign read_half = !write_half;

  // halves and interval end
  logic started;
  logic count_close;
  logic close_send;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_half <= 1'b0;
      started <= 1'b0;
      count_close <= 1'b0;
      close_send <= 1'b0;
      interval_end <= 1'b0;
    end else begin
      if (ivl_take) begin
        write_half <= !write_half;
        started <= 1'b1;
      end
      count_close <= ivl_take;
      close_send <= ivl_take && started;
      interval_end <= close_send;
    end
  end

  // word counts close one cycle after the strobe, once the word that came with it
  // has been counted; a word in that cycle is the first of the new interval
  logic [5:0] word_count [63];
  logic [5:0] selected;
  logic [5:0] incremented;

  always_comb begin
    selected = 6'd0;
    for (int e = 0; e < 63; e++)
      if (e1_q == 6'(e))
        selected = word_count[e];
  end

  assign incremented = selected == 6'd63 ? 6'd63 : selected + 6'd1;

  // one gate for each eight e1s, opened by a word of the eight, the close or reset
  logic [7:0] count_clk;
  logic       close_clk;

  for (genvar g = 0; g < 8; g++) begin : count_gates
    scc_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | count_close | (take & (e1_q[5:3] == 3'(g)))),
      .test_enable (scan_en),
      .gated_clk   (count_clk[g])
    );
  end

  scc_clock_gate u_close_gate (
    .clk         (clk),
    .enable      (count_close),
    .test_enable (scan_en),
    .gated_clk   (close_clk)
  );

  for (genvar e = 0; e < 63; e++) begin : counts
    logic       hit;
    logic [5:0] count;

    assign hit = take && e1_q == 6'(e);

    always_ff @(posedge count_clk[e / 8]) begin
      if (rst)
        count <= 6'd0;
      else if (count_close)
        count <= {5'd0, hit};
      else if (hit)
        count <= incremented;
    end

    assign word_count[e] = count;

    always_ff @(posedge close_clk)
      short_interval[e] <= word_count[e] != 6'd32;
  end

endmodule
