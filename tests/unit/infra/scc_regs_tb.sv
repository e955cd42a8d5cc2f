`timescale 1ns/1ps

module scc_regs_tb;

  localparam real PERIOD = 11.625;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst;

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
  logic [255:0] counters;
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

  scc_regs dut (.*);

  int errors = 0;
  bit abort = 1'b0;

  // counters move on every clk edge, as the clk domain's do
  initial begin
    counters = '0;
    forever begin
      @(posedge clk);
      for (int k = 0; k < 8; k++) begin
        counters[32*k +: 32] <= counters[32*k +: 32] + 32'(k + 1);
      end
    end
  end

  // clk side of the index handshake
  logic [63:0] table_memory [2][512];
  bit          table_known [2][512];
  bit          stub_rst = 1'b0;
  int          stub_accesses = 0;

  initial begin
    idx_ack = 1'b0;
    forever begin
      @(posedge clk);
      #1;
      if (stub_rst) begin
        idx_ack = 1'b0;
      end else if (idx_req && !idx_ack) begin
        bit          cut;
        logic [63:0] mask;
        logic [63:0] word;
        cut = 1'b0;
        repeat ($urandom_range(1, 8)) begin
          @(posedge clk);
          #1;
          if (!idx_req || stub_rst) begin
            cut = 1'b1;
          end
        end
        if (!cut && idx_req) begin
          for (int b = 0; b < 4; b++) begin
            mask[8*b +: 8]      = {8{idx_wstrb[b] & ~idx_upper}};
            mask[32 + 8*b +: 8] = {8{idx_wstrb[b] & idx_upper}};
          end
          word = table_memory[idx_table][idx_addr];
          if (idx_write) begin
            table_memory[idx_table][idx_addr] = (word & ~mask) | ({idx_wdata, idx_wdata} & mask);
          end else begin
            idx_rdata = idx_upper ? word[63:32] : word[31:0];
          end
          stub_accesses++;
          @(posedge clk);
          #1;
          idx_ack = !stub_rst;
        end
      end else if (!idx_req && idx_ack) begin
        // a slow peer: ack falls some cycles after req
        repeat ($urandom_range(0, 30)) begin
          @(posedge clk);
        end
        #1;
        idx_ack = 1'b0;
      end
    end
  end

  // handshake rules seen from the clk side
  logic idx_req_seen = 1'b0;

  always @(posedge clk) begin
    if (idx_req && !idx_req_seen && idx_ack) begin
      $error("idx_req rose while idx_ack was high");
      errors++;
    end
    idx_req_seen = idx_req;
  end

  // protocol monitor on reg_clk
  int  reg_cycle = 0;
  int  outstanding_writes = 0;
  int  outstanding_reads = 0;
  bit  reset_seen = 1'b1;
  int  write_accept_cycle;
  int  read_accept_cycle;
  logic [255:0] counters_at_accept;

  always @(posedge reg_clk) begin
    reg_cycle++;
    if (reset_seen && idx_req) begin
      $error("reg cycle %0d: idx_req high in reg_rst", reg_cycle);
      errors++;
    end
    if (reset_seen && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)) begin
      $error("reg cycle %0d: AXI handshake output high in reg_rst", reg_cycle);
      errors++;
    end
    if (s_axil_awready !== s_axil_wready) begin
      $error("reg cycle %0d: awready and wready differ", reg_cycle);
      errors++;
    end
    if (s_axil_awready && !(s_axil_awvalid && s_axil_wvalid) && !abort && !reg_rst) begin
      $error("reg cycle %0d: awready without both valids", reg_cycle);
      errors++;
    end
    if (s_axil_arready && !s_axil_arvalid && !abort && !reg_rst) begin
      $error("reg cycle %0d: arready without arvalid", reg_cycle);
      errors++;
    end
    if (s_axil_bresp !== 2'b00 || s_axil_rresp !== 2'b00) begin
      $error("reg cycle %0d: response not OKAY", reg_cycle);
      errors++;
    end
    if ((s_axil_awready || s_axil_arready) && (outstanding_writes + outstanding_reads) != 0) begin
      $error("reg cycle %0d: transaction accepted before the last response", reg_cycle);
      errors++;
    end
    if (s_axil_bvalid && outstanding_writes == 0) begin
      $error("reg cycle %0d: bvalid without a write", reg_cycle);
      errors++;
    end
    if (s_axil_rvalid && outstanding_reads == 0) begin
      $error("reg cycle %0d: rvalid without a read", reg_cycle);
      errors++;
    end
    if (s_axil_awvalid && s_axil_awready) begin
      outstanding_writes++;
      write_accept_cycle = reg_cycle;
    end
    if (s_axil_arvalid && s_axil_arready) begin
      outstanding_reads++;
      read_accept_cycle = reg_cycle;
      counters_at_accept = counters;
    end
    if (s_axil_bvalid && s_axil_bready) begin
      outstanding_writes--;
    end
    if (s_axil_rvalid && s_axil_rready) begin
      outstanding_reads--;
    end
    if (reg_rst) begin
      outstanding_writes = 0;
      outstanding_reads = 0;
    end
    reset_seen = reg_rst;
  end

  // a write to a counter is handed over in its acceptance cycle, as it is
  // accepted, and no other access reaches the counters
  int counter_writes = 0;

  always @(posedge reg_clk) begin
    bit expected;
    expected = s_axil_awvalid && s_axil_wvalid && s_axil_awready
               && s_axil_awaddr[15:12] == 4'h0 && s_axil_awaddr[11:5] == 7'd2;
    if (!reg_rst) begin
      if (counter_write !== expected) begin
        $error("reg cycle %0d: counter_write %b, expected %b", reg_cycle, counter_write, expected);
        errors++;
      end else if (expected) begin
        if (counter_index !== s_axil_awaddr[4:2] || counter_wdata !== s_axil_wdata || counter_wstrb !== s_axil_wstrb) begin
          $error("reg cycle %0d: counter write %0d %h %h, expected %0d %h %h", reg_cycle, counter_index,
                 counter_wdata, counter_wstrb, s_axil_awaddr[4:2], s_axil_wdata, s_axil_wstrb);
          errors++;
        end
        counter_writes++;
      end
    end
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

  // register model
  logic [31:0] model [32];
  int          reads_checked = 0;

  function automatic logic [31:0] writable(int index);
    case (index)
      0: return 32'h0000_0003;
      2, 4, 5: return 32'hFFFF_FFFF;
      3: return 32'h7FFF_FFFF;
      8, 9, 10, 11, 12, 13, 14, 15: return 32'hFFFF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  task automatic model_reset();
    for (int i = 0; i < 32; i++) begin
      model[i] = 32'h0;
    end
    model[1] = 32'h5CC0_0103;
    model[4] = 32'hFFFF_FFFF;
    model[5] = 32'hFFFF_FFFF;
  endtask

  function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic logic [15:0] random_register_address();
    logic [15:0] address;
    case ($urandom_range(0, 9))
      0: address = 16'($urandom_range(16'h3000, 65535));
      1: address = 16'h0080 + 16'($urandom_range(0, 16'h0F7F));
      default: address = 16'($urandom_range(0, 31) * 4);
    endcase
    return address | 16'($urandom_range(0, 3));
  endfunction

  function automatic logic [15:0] random_index_address();
    logic [15:0] address;
    address = ($urandom_range(0, 1) ? 16'h2000 : 16'h1000) | 16'($urandom_range(0, 7) * 8 + $urandom_range(0, 1) * 4);
    if ($urandom_range(0, 3) == 0) begin
      address = address | 16'h0FC0;
    end
    return address | 16'($urandom_range(0, 3));
  endfunction

  task automatic check_config();
    logic [62:0]  e1;
    logic [255:0] references;
    e1 = {model[3][30:0], model[2]};
    for (int k = 0; k < 8; k++) begin
      references[32*k +: 32] = model[8 + k];
    end
    if (cfg_tx_enable !== model[0][0] || cfg_rx_enable !== model[0][1] || cfg_e1_enable !== e1
        || cfg_idle_word !== {model[5], model[4]} || cfg_ref !== references) begin
      $error("configuration outputs differ from the register model");
      errors++;
    end
  endtask

  task automatic register_write(logic [15:0] address);
    logic [31:0] data;
    logic [3:0]  strobe;
    int          index;
    bit          done;
    data   = $urandom;
    strobe = 4'($urandom_range(0, 15));
    axil_write(address, data, strobe, done);
    index = int'(address[15:2]);
    if (index < 32) begin
      model[index] = (model[index] & ~(writable(index) & strobe_mask(strobe))) | (data & writable(index) & strobe_mask(strobe));
    end
    check_config();
  endtask

  task automatic register_read(logic [15:0] address);
    logic [31:0] data;
    logic [31:0] expected;
    int          index;
    bit          done;
    axil_read(address, data, done);
    index = int'(address[15:2]);
    expected = 32'h0;
    if (index >= 16 && index < 24) begin
      expected = counters_at_accept[32*(index - 16) +: 32];
    end else if (index < 32) begin
      expected = model[index];
    end
    if (data !== expected) begin
      $error("read %h: %h, expected %h", address, data, expected);
      errors++;
    end
    reads_checked++;
  endtask

  // index model: what the register side has been told is done
  logic [63:0] index_model [2][512];
  bit          index_valid [2][512];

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
    if (done && index_valid[table_number][word]) begin
      if (data !== (address[2] ? word_value[63:32] : word_value[31:0])) begin
        $error("index read %h: %h, expected %h", address, data, address[2] ? word_value[63:32] : word_value[31:0]);
        errors++;
      end
      reads_checked++;
    end
  endtask

  task automatic write_with_read(logic [15:0] address);
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [31:0] read_data;
    int          index;
    bit          write_done;
    bit          read_done;
    data   = $urandom;
    strobe = 4'($urandom_range(1, 15));
    index  = int'(address[15:2]);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr  = address;
    s_axil_wvalid  = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = strobe;
    s_axil_arvalid = 1'b1;
    s_axil_araddr  = address;
    s_axil_bready  = 1'b1;
    s_axil_rready  = 1'b1;
    write_done = 1'b0;
    read_done  = 1'b0;
    while (!(write_done && read_done)) begin
      bit write_taken;
      bit read_taken;
      @(posedge reg_clk);
      write_taken = s_axil_awvalid && s_axil_awready;
      read_taken  = s_axil_arvalid && s_axil_arready;
      if (s_axil_bvalid) begin
        write_done = 1'b1;
      end
      if (s_axil_rvalid) begin
        read_done = 1'b1;
        read_data = s_axil_rdata;
      end
      #1;
      if (write_taken) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
      end
      if (read_taken) begin
        s_axil_arvalid = 1'b0;
      end
    end
    idle_master();
    model[index] = (model[index] & ~(writable(index) & strobe_mask(strobe))) | (data & writable(index) & strobe_mask(strobe));
    if (write_accept_cycle >= read_accept_cycle) begin
      $error("read accepted at %0d, not after the write at %0d", read_accept_cycle, write_accept_cycle);
      errors++;
    end
    if (read_data !== model[index]) begin
      $error("read %h after write: %h, expected %h", address, read_data, model[index]);
      errors++;
    end
    reads_checked++;
  endtask

  task automatic idle_master();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_rready  = 1'b0;
  endtask

  task automatic pulse_reg_rst(int cycles);
    reg_rst = 1'b1;
    model_reset();
    wait_reg(cycles);
    reg_rst = 1'b0;
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    idle_master();
    model_reset();
    for (int t = 0; t < 2; t++) begin
      for (int w = 0; w < 512; w++) begin
        table_memory[t][w] = {$urandom, $urandom};
        index_model[t][w]  = table_memory[t][w];
        index_valid[t][w]  = 1'b1;
      end
    end
    reg_rst = 1'b1;
    wait_reg(8);
    reg_rst = 1'b0;

    // reset values, then access in the first cycle after reset
    for (int i = 0; i < 32; i++) begin
      register_read(16'(4 * i));
    end
    check_config();

    // random register traffic
    $display("%t phase: random register traffic", $realtime);
    repeat (600) begin
      if ($urandom_range(0, 1)) begin
        register_write(random_register_address());
      end else begin
        register_read(random_register_address());
      end
    end

    // write and read waiting together: the write goes first
    $display("%t phase: write and read waiting together", $realtime);
    repeat (40) begin
      write_with_read(16'($urandom_range(8, 15) * 4));
    end

    // index tables through the handshake
    $display("%t phase: index tables through the handshake", $realtime);
    repeat (300) begin
      if ($urandom_range(0, 1)) begin
        index_write(random_index_address());
      end else begin
        index_read(random_index_address());
      end
    end

    // clk side reset alone: the access waits and is done afterwards
    $display("%t phase: clk side reset alone", $realtime);
    repeat (30) begin
      fork
        begin
          if ($urandom_range(0, 1)) begin
            index_write(random_index_address());
          end else begin
            index_read(random_index_address());
          end
        end
        begin
          repeat ($urandom_range(0, 12)) @(posedge clk);
          #1;
          stub_rst = 1'b1;
          repeat ($urandom_range(1, 16)) @(posedge clk);
          #1;
          stub_rst = 1'b0;
        end
      join
    end

    // reg_rst alone in mid-access, then an access at once
    $display("%t phase: reg_rst alone in mid-access", $realtime);
    repeat (40) begin
      fork
        begin
          if ($urandom_range(0, 1)) begin
            index_write(random_index_address());
          end else begin
            index_read(random_index_address());
          end
        end
        begin
          wait_reg($urandom_range(0, 8));
          abort = 1'b1;
          idle_master();
          pulse_reg_rst(8);
          abort = 1'b0;
        end
      join
      check_config();
      if ($urandom_range(0, 1)) begin
        register_read(16'h0004);
      end else begin
        index_read(random_index_address());
      end
    end

    // contents as the clk side holds them
    $display("%t phase: contents as the clk side holds them", $realtime);
    repeat (100) begin
      index_read(random_index_address());
    end
    for (int t = 0; t < 2; t++) begin
      for (int w = 0; w < 512; w++) begin
        if (index_valid[t][w] && table_memory[t][w] !== index_model[t][w]) begin
          $error("table %0d word %0d: %h, expected %h", t, w, table_memory[t][w], index_model[t][w]);
          errors++;
        end
      end
    end

    $display("%0d reads checked, %0d index accesses, %0d counter writes, %0d errors", reads_checked, stub_accesses,
             counter_writes, errors);
    if (counter_writes < 20) begin
      $error("only %0d counter writes", counter_writes);
      errors++;
    end
    if (errors == 0) begin
      $display("scc_regs_tb: PASS");
    end else begin
      $display("scc_regs_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $error("watchdog");
    $display("scc_regs_tb: FAIL, watchdog");
    $finish;
  end

endmodule
