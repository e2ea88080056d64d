// =====================================================================
// rtl_cosim_tb.sv
// RTL against netlist under one random stimulus
// =====================================================================

`timescale 1ns / 1ps

module rtl_cosim_tb;

  localparam int MAX_SETUP         = 2048;
  localparam int CORE_RESET_CYCLES = 20;
  localparam int CFG_RESET_CYCLES  = 10;
  localparam int ACK_LIMIT         = 400;

  localparam real CORE_PERIOD  = 1.0;
  localparam real CFG_PERIOD   = 5.0;
  localparam real CFG_PHASE    = 1.3;
  localparam real DRIVE_DELAY  = 0.05;
  localparam real SAMPLE_DELAY = 0.1;

  // ----- run settings -------------------------------------------------

  int    cycles;
  int    idle_percent;
  int    ready_percent;
  int    error_percent;
  string setup_file;

  initial begin
    $timeformat(-9, 2, " ns", 0);
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
    if (!$value$plusargs("idle=%d", idle_percent)) idle_percent = 25;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 80;
    if (!$value$plusargs("errors=%d", error_percent)) error_percent = 3;
    if (!$value$plusargs("setup=%s", setup_file)) setup_file = "tests/cases/workload_setup.hex";
  end

  // ----- clocks -------------------------------------------------------

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(CFG_PHASE);
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  // ----- inputs, common to both designs -------------------------------

  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic [1:0]  s_axis_tuser = '0;
  logic [1:0]  s_axis_tid = '0;
  logic        rec_ready = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  // ----- outputs of each design ---------------------------------------

  logic        rtl_tready,    net_tready;
  logic [31:0] rtl_rec_data,  net_rec_data;
  logic        rtl_rec_valid, net_rec_valid;
  logic [31:0] rtl_reg_rdata, net_reg_rdata;
  logic        rtl_reg_ack,   net_reg_ack;
  logic [15:0] rtl_scan_out,  net_scan_out;

  gavia_ccm #(
    .WARP_LANES(2)
  ) rtl (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(rtl_tready),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tuser (s_axis_tuser),
    .s_axis_tid   (s_axis_tid),
    .rec_data     (rtl_rec_data),
    .rec_valid    (rtl_rec_valid),
    .rec_ready    (rec_ready),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (rtl_reg_rdata),
    .reg_ack      (rtl_reg_ack),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (rtl_scan_out)
  );

  gavia_ccm_netlist net (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(net_tready),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tuser (s_axis_tuser),
    .s_axis_tid   (s_axis_tid),
    .rec_data     (net_rec_data),
    .rec_valid    (net_rec_valid),
    .rec_ready    (rec_ready),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (net_reg_rdata),
    .reg_ack      (net_reg_ack),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (net_scan_out)
  );

  // ----- drive points -------------------------------------------------

  // Inputs change 50 ps after an edge of their own clock. In the zero-delay
  // netlist the flops behind a clock gate see the edge a few deltas late
  // and would take a change made on the edge itself.
  task automatic core_drive_point();
    @(posedge core_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic cfg_drive_point();
    @(posedge cfg_clk);
    #(DRIVE_DELAY);
  endtask

  // ----- resets -------------------------------------------------------

  bit comparing = 1'b0;
  bit setup_done = 1'b0;

  // The RTL assertions do not hold in the random power-up state, so they
  // wait until both domains are out of reset
  initial begin
    $assertoff;
    fork
      begin
        repeat (CORE_RESET_CYCLES) core_drive_point();
        core_rst_n = 1'b1;
      end
      begin
        repeat (CFG_RESET_CYCLES) cfg_drive_point();
        cfg_rst_n = 1'b1;
      end
    join
    repeat (4) cfg_drive_point();
    $asserton;
    comparing = 1'b1;
  end

  // ----- comparison ---------------------------------------------------

  int unsigned core_cycles;
  longint      bits_compared;
  int          records;
  int          reads;
  int          writes;
  int          tiles;
  int          dropped_tiles;
  int          mismatches;

  task automatic compare(input string domain, input string name, input logic [63:0] rtl_value,
                         input logic [63:0] net_value, input int width);
    bits_compared += width;
    if (rtl_value !== net_value) begin
      mismatches++;
      $display("COSIM MISMATCH %s cycle %0d (%0t) %s rtl %0h netlist %0h", domain, core_cycles,
               $realtime, name, rtl_value, net_value);
    end
  endtask

  task automatic finish_on_mismatch();
    if (mismatches > 0) begin
      $display("COSIM STOPPED at core cycle %0d after %0d bits compared", core_cycles, bits_compared);
      $finish;
    end
  endtask

  // rec_data is compared only while rec_valid is high, since the record
  // register holds unreset bits between records. scan_out is left out
  // because with scan_en low it shows the last functional flop of each
  // chain in the netlist and is tied low in the RTL.
  always begin
    @(posedge core_clk);
    #(SAMPLE_DELAY);
    if (comparing) begin
      core_cycles++;
      compare("core", "s_axis_tready", rtl_tready, net_tready, 1);
      compare("core", "rec_valid", rtl_rec_valid, net_rec_valid, 1);
      if (rtl_rec_valid || net_rec_valid)
        compare("core", "rec_data", rtl_rec_data, net_rec_data, 32);
      if (rtl_rec_valid && rec_ready)
        records++;
      finish_on_mismatch();
      if (core_cycles >= cycles) begin
        $display("COSIM DONE cycles %0d bits %0d records %0d reads %0d writes %0d tiles %0d dropped %0d",
                 core_cycles, bits_compared, records, reads, writes, tiles, dropped_tiles);
        $finish;
      end
    end
  end

  always begin
    @(posedge cfg_clk);
    #(SAMPLE_DELAY);
    if (comparing) begin
      compare("cfg", "reg_ack", rtl_reg_ack, net_reg_ack, 1);
      compare("cfg", "reg_rdata", rtl_reg_rdata, net_reg_rdata, 32);
      finish_on_mismatch();
    end
  end

  // ----- don't-care inputs --------------------------------------------

  always begin
    core_drive_point();
    scan_in = 16'($urandom);
    rec_ready = ($urandom_range(99) < ready_percent);
    if (!s_axis_tvalid)
      s_axis_tdata = {$urandom, $urandom};
  end

  // ----- pixel stream -------------------------------------------------

  task automatic drive_beat(input logic [1:0] tid, input logic [1:0] user, input logic last);
    bit ready;
    while ($urandom_range(99) < idle_percent) begin
      s_axis_tvalid = 1'b0;
      s_axis_tid = 2'($urandom);
      s_axis_tuser = 2'($urandom);
      s_axis_tlast = 1'($urandom);
      core_drive_point();
    end
    s_axis_tdata = {$urandom, $urandom};
    s_axis_tid = tid;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    forever begin
      ready = rtl_tready;
      core_drive_point();
      if (ready)
        break;
    end
  endtask

  // Job j takes camera j as source and camera j + 1 as check, as set up
  // by the workload case. A few tiles end early to exercise dropping.
  task automatic send_tile();
    logic [1:0] camera;
    int         early;
    bit         frame;
    camera = 2'($urandom);
    frame = ($urandom_range(7) == 0);
    early = ($urandom_range(99) < error_percent) ? $urandom_range(1279) : -1;
    for (int index = 0; index < 1280; index++) begin
      bit source;
      bit last;
      source = index < 1024;
      last = (index == 1023) || (index == 1279) || (index == early);
      drive_beat(source ? camera : camera + 2'd1,
                 {source ? (index % 16 == 15) : (index % 8 == 7), frame && index == 0}, last);
      if (index == early) begin
        dropped_tiles++;
        break;
      end
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    tiles++;
  endtask

  initial begin
    wait (setup_done);
    core_drive_point();
    forever send_tile();
  end

  // ----- register port ------------------------------------------------

  logic [63:0] setup [0:MAX_SETUP-1];
  int          setup_count;

  logic [15:0] read_map [] = '{
    16'h0000, 16'h0004, 16'h0008, 16'h0010, 16'h0014, 16'h0018, 16'h001C, 16'h0020, 16'h0024,
    16'h0100, 16'h0104, 16'h0124, 16'h0140, 16'h0148, 16'h0180, 16'h01A0, 16'h01C0, 16'h01E4,
    16'h0200, 16'h0204, 16'h0210, 16'h0214, 16'h0220, 16'h0224, 16'h0230, 16'h0234,
    16'h0300, 16'h0304, 16'h0308, 16'h030C, 16'h0310, 16'h0300, 16'h0304, 16'h0300
  };

  task automatic reg_access(input logic we, input logic [15:0] addr, input logic [31:0] wdata);
    int waited;
    cfg_drive_point();
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    waited = 0;
    forever begin
      cfg_drive_point();
      if (rtl_reg_ack)
        break;
      waited++;
      if (waited > ACK_LIMIT) begin
        $display("COSIM NO ACK for access to %04h at core cycle %0d", addr, core_cycles);
        $finish;
      end
    end
    if (we)
      writes++;
    else
      reads++;
    reg_req = 1'b0;
    reg_we = 1'($urandom);
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
  endtask

  // Job configurations keep their setup value so that the stream above
  // stays a valid job walk. Other setup registers get a bit flipped now
  // and then, and the remaining writes go anywhere in the space.
  task automatic random_write();
    logic [63:0] entry;
    logic [31:0] value;
    int          flip;
    if ($urandom_range(99) < 70) begin
      entry = setup[$urandom_range(setup_count - 1)];
      value = entry[31:0];
      flip = $urandom_range(15);
      if (!(entry[47:40] == 8'h01 && entry[37:32] == 6'h00) && $urandom_range(1))
        value[flip] = ~value[flip];
      reg_access(1'b1, entry[47:32], value);
    end else begin
      reg_access(1'b1, 16'($urandom) | 16'h0400, $urandom);
    end
  endtask

  initial begin
    foreach (setup[i]) setup[i] = '1;
    $readmemh(setup_file, setup);
    setup_count = 0;
    while (setup_count < MAX_SETUP && setup[setup_count] !== '1)
      setup_count++;
    if (setup_count == 0) begin
      $display("COSIM NO SETUP in %s", setup_file);
      $finish;
    end

    wait (comparing);
    for (int i = 0; i < setup_count; i++)
      if (setup[i][63:48] == 16'h0000)
        reg_access(1'b1, setup[i][47:32], setup[i][31:0]);
    setup_done = 1'b1;

    forever begin
      repeat ($urandom_range(30)) cfg_drive_point();
      case ($urandom_range(9))
        0, 1:    random_write();
        2:       reg_access(1'b0, 16'($urandom), 32'($urandom));
        default: reg_access(1'b0, read_map[$urandom_range(read_map.size() - 1)] | 16'($urandom_range(3)),
                            $urandom);
      endcase
    end
  end

endmodule
