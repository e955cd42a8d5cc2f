`timescale 1ns/1ps

module scc_idx_access_tb;

  localparam real PERIOD = 11.625;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst;
  logic         reg_rst;
  logic         mbist_active = 1'b0;
  logic         scan_en = 1'b0;

  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [15:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [15:0]  s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  logic         cfg_tx_enable;
  logic         cfg_rx_enable;
  logic [62:0]  cfg_e1_enable;
  logic [255:0] cfg_ref;
  logic [63:0]  cfg_idle_word;
  logic [255:0] counters = '0;
  logic         counter_write;
  logic [2:0]   counter_index;
  logic [31:0]  counter_wdata;
  logic [3:0]   counter_wstrb;

  logic         idx_req;
  logic         idx_write;
  logic         idx_table;
  logic [8:0]   idx_addr;
  logic         idx_upper;
  logic [31:0]  idx_wdata;
  logic [3:0]   idx_wstrb;
  logic         idx_ack;
  logic [31:0]  idx_rdata;

  logic         near_req;
  logic         far_req;
  logic         mem_write;
  logic [8:0]   mem_addr;
  logic [63:0]  mem_wdata;
  logic [63:0]  mem_mask;
  logic         near_grant;
  logic         far_grant;
  logic [63:0]  near_rdata;
  logic [63:0]  far_rdata;

  logic         near_a_req = 1'b0;
  logic [8:0]   near_a_addr = '0;
  logic         far_a_req = 1'b0;
  logic [8:0]   far_a_addr = '0;
  int           port_a_load = 0;

  // clk and reg_clk rise together on every second clk edge
  initial begin
    forever begin
      #(PERIOD / 2.0);
      clk     = 1'b1;
      reg_clk = ~reg_clk;
      #(PERIOD / 2.0);
      clk     = 1'b0;
    end
  end

  scc_regs u_regs (.*);

  scc_idx_access u_idx_access (.*);

  scc_sram_512x64 u_idx_near (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .a_req(near_a_req), .a_write(1'b0), .a_addr(near_a_addr), .a_wdata(mem_wdata), .a_mask(mem_mask),
    .b_req(near_req), .b_write(mem_write), .b_addr(mem_addr), .b_wdata(mem_wdata), .b_mask(mem_mask),
    .b_grant(near_grant),
    .bist_en(mbist_active), .bist_hit(1'b0), .bist_read(1'b0),
    .bist_pin_write(1'b0), .bist_pin_read(1'b0), .bist_pin_addr('0), .bist_pin_wdata('0), .bist_pin_mask('0),
    .rdata(near_rdata)
  );

  scc_sram_512x64 u_idx_far (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .a_req(far_a_req), .a_write(1'b0), .a_addr(far_a_addr), .a_wdata(mem_wdata), .a_mask(mem_mask),
    .b_req(far_req), .b_write(mem_write), .b_addr(mem_addr), .b_wdata(mem_wdata), .b_mask(mem_mask),
    .b_grant(far_grant),
    .bist_en(mbist_active), .bist_hit(1'b0), .bist_read(1'b0),
    .bist_pin_write(1'b0), .bist_pin_read(1'b0), .bist_pin_addr('0), .bist_pin_wdata('0), .bist_pin_mask('0),
    .rdata(far_rdata)
  );

  int errors = 0;
  bit abort = 1'b0;

  // reads of the drain and the rebuild on port a, in load percent
  always @(posedge clk) begin
    #1;
    near_a_req  = ($urandom_range(0, 99) < port_a_load);
    near_a_addr = 9'($urandom);
    far_a_req   = ($urandom_range(0, 99) < port_a_load);
    far_a_addr  = 9'($urandom);
  end

  // clk side checks
  int accesses = 0;

  always @(posedge clk) begin
    if ((near_req || far_req) && (rst || mbist_active)) begin
      $error("index request in rst or BIST");
      errors++;
    end
    if (near_req && far_req) begin
      $error("both tables requested");
      errors++;
    end
    if ((near_grant && near_req) || (far_grant && far_req)) begin
      accesses++;
    end
  end

  // reg_clk side checks
  int reg_cycle = 0;
  bit reset_seen = 1'b1;

  always @(posedge reg_clk) begin
    reg_cycle++;
    if (reset_seen && (idx_req || s_axil_awready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)) begin
      $error("reg cycle %0d: request or AXI handshake output high in reg_rst", reg_cycle);
      errors++;
    end
    reset_seen = reg_rst;
  end

  // master
  task automatic wait_reg(int cycles);
    repeat (cycles) begin
      @(posedge reg_clk);
      #1;
    end
  endtask

  task automatic axil_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe, output bit done);
    int aw_delay;
    int w_delay;
    bit aw_done;
    bit w_done;
    int ready_delay;
    aw_delay = $urandom_range(0, 2);
    w_delay  = $urandom_range(0, 2);
    aw_done  = 1'b0;
    w_done   = 1'b0;
    done     = 1'b0;
    for (int c = 0; !(aw_done && w_done); c++) begin
      if (c == aw_delay) begin
        s_axil_awvalid = 1'b1;
        s_axil_awaddr  = address;
      end
      if (c == w_delay) begin
        s_axil_wvalid = 1'b1;
        s_axil_wdata  = data;
        s_axil_wstrb  = strobe;
      end
      @(posedge reg_clk);
      if (s_axil_awvalid && s_axil_awready) begin
        aw_done = 1'b1;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        w_done = 1'b1;
      end
      #1;
      if (aw_done) begin
        s_axil_awvalid = 1'b0;
        s_axil_awaddr  = 'x;
      end
      if (w_done) begin
        s_axil_wvalid = 1'b0;
        s_axil_wdata  = 'x;
        s_axil_wstrb  = 'x;
      end
      if (abort) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
        return;
      end
    end
    // bready may still be high from the last write
    ready_delay = $urandom_range(0, 3);
    for (int c = 0; ; c++) begin
      if (c == ready_delay) begin
        s_axil_bready = 1'b1;
      end
      @(posedge reg_clk);
      if (s_axil_bvalid && s_axil_bready) begin
        break;
      end
      #1;
      if (abort) begin
        s_axil_bready = 1'b0;
        return;
      end
    end
    #1;
    s_axil_bready = $urandom_range(0, 1);
    done = 1'b1;
  endtask

  task automatic axil_read(logic [15:0] address, output logic [31:0] data, output bit done);
    int ready_delay;
    done = 1'b0;
    wait_reg($urandom_range(0, 1));
    s_axil_arvalid = 1'b1;
    s_axil_araddr  = address;
    forever begin
      @(posedge reg_clk);
      if (s_axil_arready) begin
        break;
      end
      #1;
      if (abort) begin
        s_axil_arvalid = 1'b0;
        return;
      end
    end
    #1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = 'x;
    ready_delay = $urandom_range(0, 3);
    for (int c = 0; ; c++) begin
      if (c == ready_delay) begin
        s_axil_rready = 1'b1;
      end
      @(posedge reg_clk);
      if (s_axil_rvalid && s_axil_rready) begin
        data = s_axil_rdata;
        break;
      end
      #1;
      if (abort) begin
        s_axil_rready = 1'b0;
        return;
      end
    end
    #1;
    s_axil_rready = $urandom_range(0, 1);
    done = 1'b1;
  endtask

  function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic logic [15:0] random_index_address();
    logic [15:0] address;
    address = ($urandom_range(0, 1) ? 16'h2000 : 16'h1000) | 16'($urandom_range(0, 7) * 8 + $urandom_range(0, 1) * 4);
    if ($urandom_range(0, 3) == 0) begin
      address = address | 16'h0FC0;
    end
    return address | 16'($urandom_range(0, 3));
  endfunction

  // what the register side has been told is done
  logic [63:0] index_model [2][512];
  bit          index_valid [2][512];
  int          reads_checked = 0;
  int          completed = 0;

  task automatic index_write(logic [15:0] address);
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [63:0] mask;
    bit          done;
    int          table_number;
    int          word;
    data   = $urandom;
    strobe = 4'($urandom_range(0, 15));
    table_number = address[13];
    word = int'(address[11:3]);
    axil_write(address, data, strobe, done);
    mask = address[2] ? {strobe_mask(strobe), 32'h0} : {32'h0, strobe_mask(strobe)};
    if (done) begin
      index_model[table_number][word] = (index_model[table_number][word] & ~mask) | ({data, data} & mask);
      completed++;
    end else begin
      index_valid[table_number][word] = 1'b0;
    end
  endtask

  task automatic index_read(logic [15:0] address);
    logic [31:0] data;
    logic [63:0] word_value;
    bit          done;
    int          table_number;
    int          word;
    table_number = address[13];
    word = int'(address[11:3]);
    axil_read(address, data, done);
    word_value = index_model[table_number][word];
    if (done) begin
      completed++;
    end
    if (done && index_valid[table_number][word]) begin
      if (data !== (address[2] ? word_value[63:32] : word_value[31:0])) begin
        $error("index read %h: %h, expected %h", address, data, address[2] ? word_value[63:32] : word_value[31:0]);
        errors++;
      end
      reads_checked++;
    end
  endtask

  task automatic random_access();
    if ($urandom_range(0, 1)) begin
      index_write(random_index_address());
    end else begin
      index_read(random_index_address());
    end
  endtask

  task automatic idle_master();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_rready  = 1'b0;
  endtask

  // every word of both tables, full width
  task automatic fill_tables();
    bit done;
    for (int t = 0; t < 2; t++) begin
      for (int w = 0; w < 512; w++) begin
        for (int half = 0; half < 2; half++) begin
          logic [31:0] data;
          data = $urandom;
          axil_write(16'(16'h1000 * (t + 1) + 8 * w + 4 * half), data, 4'hF, done);
          if (half == 0) begin
            index_model[t][w][31:0] = data;
          end else begin
            index_model[t][w][63:32] = data;
          end
        end
        index_valid[t][w] = 1'b1;
      end
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    idle_master();
    rst     = 1'b1;
    reg_rst = 1'b1;
    wait_reg(8);
    rst     = 1'b0;
    reg_rst = 1'b0;

    // every word written once, then random traffic under port a load
    port_a_load = 30;
    fill_tables();
    for (int load = 0; load <= 90; load += 30) begin
      port_a_load = load;
      repeat (150) begin
        random_access();
      end
    end

    // port a busy in every cycle for a while: the access waits for it
    port_a_load = 100;
    fork
      random_access();
      begin
        repeat (40) @(posedge clk);
        port_a_load = 50;
      end
    join

    // bist mode: accesses wait
    fork
      random_access();
      begin
        repeat ($urandom_range(0, 6)) @(posedge clk);
        #1;
        mbist_active = 1'b1;
        repeat (30) @(posedge clk);
        if (idx_ack) begin
          $error("index access acknowledged in BIST mode");
          errors++;
        end
        #1;
        mbist_active = 1'b0;
      end
    join

    // rst alone in mid-access: the access waits and is done after it;
    // some accesses start in the first cycle after rst
    repeat (60) begin
      fork
        random_access();
        begin
          repeat ($urandom_range(0, 16)) @(posedge clk);
          #1;
          rst = 1'b1;
          repeat (16) @(posedge clk);
          #1;
          rst = 1'b0;
        end
      join
    end

    // reg_rst alone in mid-access, then an access in the first cycle after it
    repeat (60) begin
      fork
        random_access();
        begin
          wait_reg($urandom_range(0, 10));
          abort = 1'b1;
          idle_master();
          reg_rst = 1'b1;
          wait_reg(8);
          reg_rst = 1'b0;
          abort = 1'b0;
        end
      join
      random_access();
    end

    // both resets together at their minimum length
    repeat (30) begin
      fork
        random_access();
        begin
          wait_reg($urandom_range(0, 10));
          abort = 1'b1;
          idle_master();
          rst     = 1'b1;
          reg_rst = 1'b1;
          wait_reg(8);
          rst     = 1'b0;
          reg_rst = 1'b0;
          abort = 1'b0;
        end
      join
      random_access();
    end

    // contents of the macros
    repeat (100) begin
      random_access();
    end
    repeat (4) @(posedge clk);
    for (int w = 0; w < 512; w++) begin
      if (index_valid[0][w] && u_idx_near.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[w] !== index_model[0][w]) begin
        $error("near word %0d: %h, expected %h", w, u_idx_near.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[w], index_model[0][w]);
        errors++;
      end
      if (index_valid[1][w] && u_idx_far.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[w] !== index_model[1][w]) begin
        $error("far word %0d: %h, expected %h", w, u_idx_far.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[w], index_model[1][w]);
        errors++;
      end
    end

    $display("%0d transactions completed, %0d reads checked, %0d macro accesses, %0d errors", completed, reads_checked, accesses, errors);
    if (errors == 0) begin
      $display("scc_idx_access_tb: PASS");
    end else begin
      $display("scc_idx_access_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $error("watchdog");
    $display("scc_idx_access_tb: FAIL, watchdog");
    $finish;
  end

endmodule
