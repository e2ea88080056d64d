// =====================================================================
// gavia_ccm_tb.sv
// Self-checking top-level testbench of Gavia-CCM
// =====================================================================

`timescale 1ns / 1ps

module gavia_ccm_tb;

  // ----- case file fields ---------------------------------------------

  localparam int POOL_WORDS   = 65536;
  localparam int MAX_TILES    = 512;
  localparam int MAX_SETUP    = 2048;
  localparam int MAX_RECORDS  = 512;
  localparam int MAX_READS    = 1024;

  localparam int FLAG_FRAME      = 1;
  localparam int FLAG_MID_WRITES = 2;
  localparam int FLAG_WAIT_GO    = 4;

  localparam int ERR_CAMERA      = 1;
  localparam int ERR_LINE        = 2;
  localparam int ERR_EARLY_TLAST = 3;
  localparam int ERR_NO_TLAST    = 4;

  localparam int KIND_SOURCE = 0;
  localparam int KIND_CHECK  = 1;

  localparam int SETUP_BEFORE = 0;
  localparam int SETUP_MID    = 1;
  localparam int SETUP_TIMED  = 2;

  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_MIN_VALID     = 16'h0010;
  localparam logic [15:0] REG_LAST_RECORD   = 16'h0300;
  localparam logic [15:0] REG_LAST_WARP_SIG = 16'h0304;

  localparam logic [31:0] LOW_COVERAGE = 32'h0000_0004;

  // Reset entry is the third rising edge after the pin falls
  localparam int RESET_ENTRY_EDGE  = 3;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES  = 8;
  localparam int TILE_TIME         = 1300;
  localparam int STEADY_RECORD     = 8;

  // From an idle pipeline a tile's first block row is tested about 300
  // cycles after its last beat and its record follows about 1,360 cycles
  // after it, so a reset here falls inside the tile
  localparam int RESET_IN_TILE = 700;

  // ----- clocks -------------------------------------------------------

  real  core_period = 0.941;
  real  cfg_period = 5.0;
  real  cfg_phase = 1.3;
  bit   cfg_running = 1'b0;
  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;

  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The configuration clock starts once the run has chosen its phase
  initial begin
    wait (cfg_running);
    #(cfg_phase);
    forever #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
  end

  // ----- drive and sample points --------------------------------------

  // Every input changes 50 ps after a rising edge of its own domain's clock,
  // never on the edge. In a zero-delay netlist the flops behind a clock gate
  // are clocked a few delta cycles late and would take a change on the edge.
  localparam real DRIVE_DELAY  = 0.05;
  localparam real SAMPLE_DELAY = 0.1;

  task automatic core_drive_point();
    @(posedge core_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic cfg_drive_point();
    @(posedge cfg_clk);
    #(DRIVE_DELAY);
  endtask

  // ----- design -------------------------------------------------------

  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        s_axis_tlast;
  logic [1:0]  s_axis_tuser;
  logic [1:0]  s_axis_tid;
  logic [31:0] rec_data;
  logic        rec_valid;
  logic        rec_ready;
  logic        reg_req;
  logic        reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  gavia_ccm dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tuser (s_axis_tuser),
    .s_axis_tid   (s_axis_tid),
    .rec_data     (rec_data),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_ack      (reg_ack),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ----- register-port mirror -----------------------------------------

  // A second bridge and register file on the same pins show the core-side
  // access strobe. The bench does not reach into dut, and the netlist keeps
  // no hierarchy, so the strobe is taken from this copy of the RTL. It sees
  // the same inputs as dut and stays RTL in the netlist runs.
  logic        mirror_core_rst;
  logic        mirror_cfg_rst;
  logic        mirror_acc_valid;
  logic        mirror_acc_we;
  logic [15:0] mirror_acc_addr;
  logic [31:0] mirror_acc_wdata;
  logic        mirror_acc_rvalid;
  logic [31:0] mirror_acc_rdata;

  ccm_reset_sync u_mirror_core_rst (
    .clk     (core_clk),
    .rst_n_in(core_rst_n),
    .rst_out (mirror_core_rst)
  );

  ccm_reset_sync u_mirror_cfg_rst (
    .clk     (cfg_clk),
    .rst_n_in(cfg_rst_n),
    .rst_out (mirror_cfg_rst)
  );

  ccm_cfg_bridge u_mirror_bridge (
    .cfg_clk   (cfg_clk),
    .cfg_rst   (mirror_cfg_rst),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (),
    .reg_ack   (),
    .clk       (core_clk),
    .rst       (mirror_core_rst),
    .acc_valid (mirror_acc_valid),
    .acc_we    (mirror_acc_we),
    .acc_addr  (mirror_acc_addr),
    .acc_wdata (mirror_acc_wdata),
    .acc_rvalid(mirror_acc_rvalid),
    .acc_rdata (mirror_acc_rdata)
  );

  ccm_regs u_mirror_regs (
    .clk           (core_clk),
    .rst           (mirror_core_rst),
    .acc_valid     (mirror_acc_valid),
    .acc_we        (mirror_acc_we),
    .acc_addr      (mirror_acc_addr),
    .acc_wdata     (mirror_acc_wdata),
    .acc_rvalid    (mirror_acc_rvalid),
    .acc_rdata     (mirror_acc_rdata),
    .cfg           (),
    .proto_error   (1'b0),
    .record_sent   (1'b0),
    .frame_sig     ('0),
    .frozen_count  ('0),
    .last_record   ('0),
    .last_warp_sig ('0),
    .last_kept_mask('0),
    .last_luma_mask('0),
    .last_grad_mask('0)
  );

  // ----- case data ----------------------------------------------------

  string test;
  string cases;
  int    seed;

  logic [63:0]  pool     [0:POOL_WORDS-1];
  logic [63:0]  tiles    [0:MAX_TILES-1];
  logic [63:0]  setup    [0:MAX_SETUP-1];
  logic [191:0] expected [0:MAX_RECORDS-1];
  logic [191:0] alt      [0:MAX_RECORDS-1];
  logic [63:0]  reads    [0:MAX_READS-1];

  task automatic load_case();
    string prefix;
    prefix = {cases, "/", test};
    foreach (tiles[i]) tiles[i] = '1;
    foreach (setup[i]) setup[i] = '1;
    foreach (expected[i]) expected[i] = '1;
    foreach (alt[i]) alt[i] = '1;
    foreach (reads[i]) reads[i] = '1;
    $readmemh({cases, "/pool.hex"}, pool);
    $readmemh({prefix, "_tiles.hex"}, tiles);
    $readmemh({prefix, "_setup.hex"}, setup);
    $readmemh({prefix, "_expect.hex"}, expected);
    $readmemh({prefix, "_alt.hex"}, alt);
    $readmemh({prefix, "_final.hex"}, reads);
  endtask

  // ----- failures -----------------------------------------------------

  int errors;
  int unsigned cycle;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s (core cycle %0d, %0t)", message, cycle, $realtime);
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endtask

  always @(posedge core_clk) cycle <= cycle + 1;

  function automatic string record_note(input logic [31:0] expected_word,
                                        input logic [31:0] seen);
    return ((expected_word ^ seen) === LOW_COVERAGE) ? " (low coverage bit only)" : "";
  endfunction

  // ----- reset pins ---------------------------------------------------

  int  core_fall_edges;
  int  cfg_fall_edges;
  int  early_transfers;
  int  core_resets;
  bit  reset_done;

  always @(posedge core_clk) if (!core_rst_n) core_fall_edges <= core_fall_edges + 1;
  always @(posedge cfg_clk) if (!cfg_rst_n) cfg_fall_edges <= cfg_fall_edges + 1;

  task automatic core_reset_pulse(input int cycles);
    core_drive_point();
    core_rst_n = 1'b0;
    core_fall_edges = 0;
    core_resets++;
    repeat (cycles) @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse(input int cycles);
    cfg_drive_point();
    cfg_rst_n = 1'b0;
    cfg_fall_edges = 0;
    repeat (cycles) @(posedge cfg_clk);
    #(DRIVE_DELAY);
    cfg_rst_n = 1'b1;
  endtask

  task automatic both_resets();
    fork
      cfg_reset_pulse(CFG_RESET_CYCLES + 2);
      core_reset_pulse(CORE_RESET_CYCLES + 4);
    join
    repeat (4) @(posedge core_clk);
    reset_done = 1'b1;
  endtask

  // ----- core monitor -------------------------------------------------

  int          chk_section;
  int          chk_ptr;
  int          chk_end;
  bit          chk_deferred;
  logic [31:0] got [0:MAX_RECORDS-1];
  int unsigned record_cycle [0:MAX_RECORDS-1];
  int unsigned load_end_cycle [0:MAX_RECORDS-1];
  real         tile_start_time [0:MAX_RECORDS-1];
  int          tile_starts;
  int          load_ends;
  int          records_seen;
  int          stalls;

  function automatic logic [31:0] exp_record(input int index);
    return expected[index][159:128];
  endfunction

  task automatic take_record(input logic [31:0] data);
    if (chk_ptr >= chk_end) begin
      fail($sformatf("unexpected record %08h in section %0d", data, chk_section));
    end else begin
      got[chk_ptr] = data;
      if (!chk_deferred && data !== exp_record(chk_ptr))
        fail($sformatf("record %0d of section %0d: expected %08h, seen %08h%s", chk_ptr,
                       chk_section, exp_record(chk_ptr), data, record_note(exp_record(chk_ptr), data)));
      if (!chk_deferred && expected[chk_ptr][178])
        watch_record(chk_ptr);
      chk_ptr++;
    end
    record_cycle[records_seen] = cycle + 1;
    records_seen++;
  endtask

  initial begin
    forever begin
      @(posedge core_clk);
      #(SAMPLE_DELAY);
      if (reset_done && $isunknown({s_axis_tready, rec_valid, scan_out}))
        fail("unknown value on s_axis_tready or rec_valid");
      if (reset_done && rec_valid && $isunknown(rec_data))
        fail("unknown rec_data");
      if (!core_rst_n && core_fall_edges >= RESET_ENTRY_EDGE && (s_axis_tready || rec_valid))
        fail($sformatf("handshake output high in core reset (edge %0d after the pin)",
                       core_fall_edges));
      if (!core_rst_n && core_fall_edges < RESET_ENTRY_EDGE)
        early_transfers += int'(s_axis_tvalid && s_axis_tready) + int'(rec_valid && rec_ready);
      if (reset_done && rec_valid && rec_ready)
        take_record(rec_data);
      if (s_axis_tvalid && !s_axis_tready && core_rst_n)
        stalls++;
    end
  end

  // ----- register port ------------------------------------------------

  logic req_at_edge;
  logic ack_before;
  bit   port_busy;
  bit   cfg_reset_acted;
  real  req_time;
  int unsigned req_cycle;
  real  ack_time;
  bit   req_raised;

  initial begin
    forever begin
      @(posedge cfg_clk);
      #(SAMPLE_DELAY);
      if (reset_done && $isunknown({reg_ack, reg_rdata}))
        fail("unknown reg_ack or reg_rdata");
      if (!cfg_rst_n && cfg_fall_edges >= RESET_ENTRY_EDGE && reg_ack)
        fail("reg_ack high in configuration reset");

      // The front end holds its power-up state until its first reset entry
      if (!cfg_rst_n && cfg_fall_edges >= RESET_ENTRY_EDGE)
        cfg_reset_acted = 1'b1;
      if (cfg_reset_acted && reg_ack && ack_before)
        fail("reg_ack high for two cycles");
      if (cfg_reset_acted && reg_ack && !req_at_edge && cfg_rst_n)
        fail("reg_ack without a request");
      ack_before = reg_ack;
      req_at_edge = reg_req;
    end
  end

  task automatic reg_access(input logic we, input logic [15:0] addr,
                            input logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    while (port_busy)
      @(posedge cfg_clk);
    port_busy = 1'b1;
    cfg_drive_point();
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    req_time = $realtime;
    req_cycle = cycle;
    req_raised = 1'b1;
    waited = 0;
    forever begin
      cfg_drive_point();
      if (reg_ack)
        break;
      waited++;
      if (waited > 400) begin
        fail($sformatf("no reg_ack for access to %04h", addr));
        $finish;
      end
    end
    ack_time = $realtime;
    rdata = reg_rdata;
    reg_req = 1'b0;
    req_raised = 1'b0;
    port_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, 32'h0, data);
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] value);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value)
      fail($sformatf("register %04h: expected %08h, read %08h%s", addr, value, data,
                     addr == REG_LAST_RECORD ? record_note(value, data) : ""));
  endtask

  // ----- warp signatures ----------------------------------------------

  int watch_pending;

  // The generator flags records whose tile results are read back. They stay
  // in LAST_RECORD and LAST_WARP_SIG from the record until the next tile
  // completes, a thousand cycles or more later, so the reads need rec_ready
  // high and no other register traffic during the stream.
  task automatic watch_record(input int index);
    watch_pending++;
    fork
      begin
        logic [31:0] record;
        logic [31:0] signature;
        reg_read(REG_LAST_RECORD, record);
        reg_read(REG_LAST_WARP_SIG, signature);
        if (record !== exp_record(index) || signature !== expected[index][127:96])
          fail($sformatf("record %0d: LAST_RECORD %08h, LAST_WARP_SIG %08h, expected %08h and %08h",
                         index, record, signature, exp_record(index), expected[index][127:96]));
        watch_pending--;
      end
    join_none
  endtask

  // ----- case sections ------------------------------------------------

  task automatic do_setup(input int section, input int kind);
    for (int i = 0; i < MAX_SETUP && setup[i] !== '1; i++)
      if (int'(setup[i][63:56]) == section && int'(setup[i][55:48]) == kind)
        reg_write(setup[i][47:32], setup[i][31:0]);
  endtask

  function automatic logic [31:0] setup_value(input int section, input logic [15:0] addr);
    logic [31:0] value;
    value = '0;
    for (int i = 0; i < MAX_SETUP && setup[i] !== '1; i++)
      if (int'(setup[i][63:56]) == section && setup[i][47:32] == addr)
        value = setup[i][31:0];
    return value;
  endfunction

  task automatic do_reads(input int section);
    for (int i = 0; i < MAX_READS && reads[i] !== '1; i++)
      if (int'(reads[i][63:56]) == section)
        reg_expect(reads[i][47:32], reads[i][31:0]);
  endtask

  function automatic int first_record(input int section);
    for (int i = 0; i < MAX_RECORDS && expected[i] !== '1; i++)
      if (int'(expected[i][191:184]) >= section)
        return i;
    return end_records();
  endfunction

  function automatic int case_sections();
    int sections;
    sections = 0;
    for (int i = 0; i < MAX_TILES && tiles[i] !== '1; i++)
      if (int'(tiles[i][63:56]) >= sections)
        sections = int'(tiles[i][63:56]) + 1;
    for (int i = 0; i < MAX_SETUP && setup[i] !== '1; i++)
      if (int'(setup[i][63:56]) >= sections)
        sections = int'(setup[i][63:56]) + 1;
    for (int i = 0; i < MAX_READS && reads[i] !== '1; i++)
      if (int'(reads[i][63:56]) >= sections)
        sections = int'(reads[i][63:56]) + 1;
    return sections;
  endfunction

  function automatic int end_records();
    int i;
    for (i = 0; i < MAX_RECORDS && expected[i] !== '1; i++);
    return i;
  endfunction

  task automatic start_checks(input int section, input bit deferred);
    chk_section = section;
    chk_ptr = first_record(section);
    chk_end = first_record(section + 1);
    chk_deferred = deferred;
  endtask

  task automatic wait_records(input int limit);
    int waited;
    waited = 0;
    while (chk_ptr < chk_end) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("section %0d: %0d of %0d records after %0d cycles", chk_section,
                       chk_ptr - first_record(chk_section),
                       chk_end - first_record(chk_section), limit));
        $finish;
      end
    end
  endtask

  // ----- pixel stream -------------------------------------------------

  bit stream_abort;
  bit stream_done;
  int go_count;
  int gates;
  bit mid_go;
  bit mid_done;

  // From a tile's third beat on the loader is inside the tile, so
  // s_axis_tready must be high unless a core reset came between. A
  // tile_resets of -1 leaves the beat free.
  task automatic drive_beat(input logic [63:0] data, input logic [1:0] tid,
                            input logic [1:0] user, input logic last, input int tile_resets);
    bit ready;
    s_axis_tdata = data;
    s_axis_tid = tid;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    forever begin
      ready = s_axis_tready;
      core_drive_point();
      if (ready || stream_abort)
        break;
      if (tile_resets == core_resets && core_rst_n)
        fail("s_axis_tready low inside a tile");
    end
  endtask

  task automatic send_tile(input logic [63:0] command);
    int repeats;
    repeats = int'(command[29:16]) + 1;
    for (int copy = 0; copy < repeats && !stream_abort; copy++)
      send_one_tile(command);
  endtask

  task automatic send_one_tile(input logic [63:0] command);
    int          flags;
    int          error;
    int          kind;
    int          at;
    int          count;
    int          per_line;
    int          base;
    int          tile_resets;
    logic [1:0]  tid;
    logic        line;
    logic        last;

    flags = int'(command[55:52]);
    error = int'(command[51:48]);
    kind = int'(command[47:46]);
    at = int'(command[41:30]);
    base = int'(command[15:0]);
    count = (kind == KIND_SOURCE) ? 1024 : (kind == KIND_CHECK) ? 256 : at + 1;
    per_line = (kind == KIND_SOURCE) ? 16 : (kind == KIND_CHECK) ? 8 : 0;

    if ((flags & FLAG_WAIT_GO) != 0) begin
      s_axis_tvalid = 1'b0;
      wait (go_count > gates);
      gates++;
      core_drive_point();
    end

    tile_resets = core_resets;
    for (int index = 0; index < count; index++) begin
      tid = command[45:44];
      line = (per_line != 0) && (index % per_line == per_line - 1);
      last = (index == count - 1);
      if (error == ERR_CAMERA && index == at)
        tid = command[43:42];
      if (error == ERR_LINE && index == at)
        line = !line;
      if (error == ERR_EARLY_TLAST && index == at)
        last = 1'b1;
      if (error == ERR_NO_TLAST && index == count - 1)
        last = 1'b0;
      drive_beat(pool[base + index], tid,
                 {line, ((flags & FLAG_FRAME) != 0) && index == 0}, last,
                 (index >= 2) ? tile_resets : -1);
      if (stream_abort)
        return;
      if (index == 0 && kind == KIND_SOURCE) begin
        tile_start_time[tile_starts] = $realtime - DRIVE_DELAY;
        tile_starts++;
      end
      if (index == 0 && (flags & FLAG_MID_WRITES) != 0)
        mid_go = 1'b1;
      if (last && kind == KIND_CHECK) begin
        load_end_cycle[load_ends] = cycle;
        load_ends++;
      end
      if (last)
        break;
    end
  endtask

  task automatic stream_section(input int section);
    stream_done = 1'b0;
    core_drive_point();
    for (int i = 0; i < MAX_TILES && tiles[i] !== '1; i++) begin
      if (int'(tiles[i][63:56]) != section)
        continue;
      if (mid_go)
        wait (mid_done);
      send_tile(tiles[i]);
      if (stream_abort)
        break;
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    stream_done = 1'b1;
  endtask

  task automatic mid_writes(input int section);
    wait (mid_go);
    repeat (40) @(posedge core_clk);
    do_setup(section, SETUP_MID);
    mid_done = 1'b1;
  endtask

  // one section: setup, stream, every record and the closing reads
  task automatic run_section(input int section, input int limit);
    do_setup(section, SETUP_BEFORE);
    start_checks(section, 1'b0);
    stream_section(section);
    wait_records(limit);
    do_reads(section);
    wait (watch_pending == 0);
  endtask

  // ----- statistics ---------------------------------------------------

  function automatic int mean_interval(input int first, input int last);
    if (last <= first)
      return 0;
    return int'((record_cycle[last] - record_cycle[first]) / (last - first));
  endfunction

  // ----- runs ---------------------------------------------------------

  task automatic test_workload();
    int          latency;
    int          tiles_counted;
    int          interval;
    logic [31:0] id;
    run_section(0, 30000);
    interval = mean_interval(STEADY_RECORD, records_seen - 1);
    $display("FIGURE tile_cycles %0d", interval);
    latency = 0;
    tiles_counted = 0;
    for (int i = STEADY_RECORD; i < records_seen && i < load_ends; i++) begin
      latency += int'(record_cycle[i] - load_end_cycle[i]);
      tiles_counted++;
    end
    if (tiles_counted > 0)
      $display("FIGURE warp_cycles %0d", latency / tiles_counted);
    // Two or more lanes keep up with the input (Gavia-CCM specification, 6.6)
    reg_read(REG_ID, id);
    if (id[7:0] >= 8'd2 && interval > TILE_TIME)
      fail($sformatf("tile interval %0d cycles at %0d lanes, above %0d", interval, id[7:0], TILE_TIME));
  endtask

  task automatic test_core_reset();
    int target;
    do_setup(0, SETUP_BEFORE);
    start_checks(0, 1'b0);
    fork
      stream_section(0);
    join_none
    target = first_record(0) + 5;
    wait (chk_ptr >= target);
    repeat (317) @(posedge core_clk);
    early_transfers = 0;
    core_reset_pulse(CORE_RESET_CYCLES);
    stream_abort = 1'b1;
    start_checks(1, 1'b0);
    fork
      do_reads(1);
      begin
        wait (stream_done);
        stream_abort = 1'b0;
      end
    join
    $display("core reset: %0d transfers between the pin and reset entry, %0d records before",
             early_transfers, chk_ptr - first_record(0));
    if (early_transfers > 3)
      fail("more than three transfers between the pin and reset entry");
    run_section(2, 30000);

    // again once a short block of the tile has been tested
    reset_in_tile(3, 1'b1);
    start_checks(4, 1'b0);
    do_reads(4);
    run_section(5, 30000);
  endtask

  // A reset of one domain while a tile of the section is in the normalizer
  task automatic reset_in_tile(input int section, input bit core);
    int loaded;
    do_setup(section, SETUP_BEFORE);
    start_checks(section, 1'b0);
    loaded = load_ends;
    fork
      stream_section(section);
    join_none
    wait (load_ends == loaded + 1);
    repeat (RESET_IN_TILE) @(posedge core_clk);
    if (chk_ptr != first_record(section))
      fail($sformatf("section %0d: the tile completed before the reset", section));
    if (core) begin
      core_reset_pulse(CORE_RESET_CYCLES);
      wait (stream_done);
    end else begin
      cfg_reset_pulse(CFG_RESET_CYCLES);
    end
  endtask

  task automatic test_cfg_reset();
    int target;
    do_setup(0, SETUP_BEFORE);
    start_checks(0, 1'b0);
    fork
      stream_section(0);
    join_none
    target = first_record(0) + 2;
    wait (chk_ptr >= target);
    repeat (211) @(posedge core_clk);
    cfg_reset_pulse(CFG_RESET_CYCLES);
    reg_expect(REG_MIN_VALID, setup_value(0, REG_MIN_VALID));
    wait_records(30000);
    wait (stream_done);
    do_reads(0);

    reset_in_tile(1, 1'b0);
    wait_records(30000);
    wait (stream_done);
    do_reads(1);
  endtask

  // core reset placed at each core cycle of one register access
  task automatic access_against_reset(input logic we, input int offset,
                                      output logic [31:0] rdata);
    fork
      reg_access(we, REG_MIN_VALID, 32'h0000_002A, rdata);
      begin
        wait (req_raised);
        repeat (offset) @(posedge core_clk);
        core_reset_pulse(CORE_RESET_CYCLES);
      end
    join
    repeat (4) @(posedge core_clk);
  endtask

  task automatic test_resets();
    int          span;
    int          start;
    int          performed_first;
    int          performed_again;
    logic [31:0] data;

    // random start, then both resets together
    repeat (5 + (seed * 31) % 36) @(posedge core_clk);
    fork
      cfg_reset_pulse(CFG_RESET_CYCLES);
      core_reset_pulse(CORE_RESET_CYCLES);
    join
    repeat (3) @(posedge core_clk);
    reset_done = 1'b1;
    $asserton;
    reg_expect(REG_ID, 32'h4343_0102);
    reg_expect(REG_MIN_VALID, 32'd32);
    run_section(0, 30000);

    // length of one access in core cycles
    start = cycle;
    reg_read(REG_MIN_VALID, data);
    span = cycle - start + 4;

    performed_first = 0;
    performed_again = 0;
    for (int offset = 0; offset <= span; offset++) begin
      reg_write(REG_MIN_VALID, 32'h15);
      access_against_reset(1'b0, offset, data);
      if (data === 32'h15)
        performed_first++;
      else if (data === 32'd32)
        performed_again++;
      else
        fail($sformatf("read against core reset at offset %0d returned %08h", offset, data));
      reg_expect(REG_MIN_VALID, 32'd32);
    end
    $display("read against core reset: %0d performed before, %0d after", performed_first, performed_again);

    performed_first = 0;
    performed_again = 0;
    for (int offset = 0; offset <= span; offset++) begin
      access_against_reset(1'b1, offset, data);
      reg_read(REG_MIN_VALID, data);
      if (data === 32'd32)
        performed_first++;
      else if (data === 32'h2A)
        performed_again++;
      else
        fail($sformatf("write against core reset at offset %0d left %08h", offset, data));
    end
    $display("write against core reset: %0d performed before, %0d after", performed_first, performed_again);

    // both resets again in mid-traffic
    do_setup(0, SETUP_BEFORE);
    start_checks(0, 1'b0);
    fork
      stream_section(0);
    join_none
    repeat (900) @(posedge core_clk);

    // The stream stops with the core reset, since the loader restarts then
    fork
      cfg_reset_pulse(CFG_RESET_CYCLES);
      begin
        core_reset_pulse(CORE_RESET_CYCLES);
        stream_abort = 1'b1;
      end
    join
    wait (stream_done);
    stream_abort = 1'b0;
    reg_expect(REG_MIN_VALID, 32'd32);
    reg_expect(REG_ID, 32'h4343_0102);
    run_section(0, 30000);
  endtask

  // ----- register-port crossing ---------------------------------------

  localparam logic [15:0] REG_TEXTURE_THR   = 16'h0014;
  localparam logic [15:0] REG_H1_JOB3       = 16'h01C8;
  localparam logic [31:0] TEXTURE_THR_RESET = 32'h0001_0000;
  localparam logic [31:0] HELD_WRITE        = 32'h0000_1234;

  // Read/write registers below the job block, with their reset values
  localparam int          SCALARS = 6;
  localparam logic [15:0] SCALAR_ADDR  [SCALARS] = '{16'h0010, 16'h0014, 16'h0018,
                                                     16'h001C, 16'h0020, 16'h0024};
  localparam logic [31:0] SCALAR_RESET [SCALARS] = '{32'd32, 32'h0001_0000, 32'h0000_8000,
                                                     32'h0000_4000, 32'h0000_0808, 32'd2};

  bit          crossing_checks;
  bit          outstanding;
  logic        outstanding_we;
  logic [15:0] outstanding_addr;
  logic [31:0] outstanding_wdata;
  bit          dropped;
  logic        dropped_we;
  logic [15:0] dropped_addr;
  logic [31:0] dropped_wdata;
  int          dropped_taken;
  int          port_acks;
  int          accesses_acked;
  real         raise_time;
  real         ack_edge_time;
  string       sweep_point;

  function automatic bit mirror_access_is(input logic we, input logic [15:0] addr,
                                          input logic [31:0] wdata);
    return mirror_acc_we === we && mirror_acc_addr === addr && (!we || mirror_acc_wdata === wdata);
  endfunction

  // The register file takes the access fields at the edge that ends the
  // acc_valid cycle, so they are read on that edge and not after it.
  always @(posedge core_clk) begin
    if (crossing_checks && mirror_acc_valid === 1'b1
        && !(outstanding && mirror_access_is(outstanding_we, outstanding_addr, outstanding_wdata))) begin
      if (dropped && mirror_access_is(dropped_we, dropped_addr, dropped_wdata))
        dropped_taken++;
      else
        fail($sformatf("register file access (we %0d, address %04h, data %08h) with no such request open, %s",
                       mirror_acc_we, mirror_acc_addr, mirror_acc_wdata, sweep_point));
    end
  end

  initial begin
    forever begin
      @(posedge cfg_clk);
      #(SAMPLE_DELAY);
      if (crossing_checks && reg_ack)
        port_acks++;
    end
  end

  // The request stays up through the reg_ack cycle, and the caller may
  // raise the next one at once, in the cycle after reg_ack (interface 4.1).
  // Called at a cfg_clk drive point.
  task automatic held_access(input logic we, input logic [15:0] addr,
                             input logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    outstanding = 1'b1;
    outstanding_we = we;
    outstanding_addr = addr;
    outstanding_wdata = wdata;
    raise_time = $realtime;
    waited = 0;
    do begin
      cfg_drive_point();
      waited++;
      if (waited > 400) begin
        fail($sformatf("no reg_ack for access to %04h", addr));
        $finish;
      end
    end while (!reg_ack);
    ack_edge_time = $realtime - DRIVE_DELAY;
    rdata = reg_rdata;
    outstanding = 1'b0;
    accesses_acked++;
    if (dropped && we === dropped_we && addr === dropped_addr && wdata === dropped_wdata)
      dropped = 1'b0;
    cfg_drive_point();
    reg_req = 1'b0;
  endtask

  task automatic check_acks(input string when);
    if (port_acks != accesses_acked)
      fail($sformatf("%0d reg_ack pulses for %0d accesses %s", port_acks, accesses_acked, when));
    port_acks = accesses_acked;
  endtask

  // Pin low for exactly the minimum. Called on a core_clk edge.
  task automatic core_reset_at_phase(input real phase);
    #(phase);
    core_rst_n = 1'b0;
    core_fall_edges = 0;
    core_resets++;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #(phase);
    core_rst_n = 1'b1;
  endtask

  // Access A of MIN_VALID with a core reset that falls a quarter core cycle
  // later at each step from A's capture on, then access B in the cycle after
  // A's reg_ack: a read of TEXTURE_THR, a write of H1 of job 3, or none.
  task automatic core_reset_in_access(input bit write, input int step,
                                      inout int performed_first, inout int performed_again);
    logic [31:0] data;
    logic [31:0] first_data;
    logic [31:0] next_data;
    int          follow;
    real         phase;
    real         capture;
    real         fall;
    string       kind;
    follow = step % 3;
    phase = DRIVE_DELAY + (step % 4) * core_period / 4.0;
    if (write)
      kind = "write";
    else
      kind = "read";

    held_access(1'b1, REG_MIN_VALID, 32'd5, data);
    held_access(1'b1, REG_TEXTURE_THR, HELD_WRITE, data);
    repeat (4) cfg_drive_point();

    fork
      begin
        held_access(write, REG_MIN_VALID, write ? 32'h2A : 32'h0, first_data);
        if (follow == 0)
          held_access(1'b0, REG_TEXTURE_THR, 32'h0, next_data);
        else if (follow == 1)
          held_access(1'b1, REG_H1_JOB3, 32'hABC, next_data);
      end
      begin
        @(posedge cfg_clk);
        capture = $realtime;
        @(posedge core_clk);
        repeat (step / 4) @(posedge core_clk);
        fall = $realtime + phase - capture;
        sweep_point = $sformatf("with a core reset %.2f ns after the capture of a %s", fall, kind);
        core_reset_at_phase(phase);
      end
    join
    repeat (12) cfg_drive_point();

    if (!write) begin
      if (first_data === 32'd5)
        performed_first++;
      else if (first_data === 32'd32)
        performed_again++;
      else
        fail($sformatf("read of MIN_VALID returned %08h %s", first_data, sweep_point));
    end else begin
      held_access(1'b0, REG_MIN_VALID, 32'h0, data);
      if (data === 32'd32)
        performed_first++;
      else if (data === 32'h2A)
        performed_again++;
      else
        fail($sformatf("write of MIN_VALID left %08h %s", data, sweep_point));
    end

    if (follow == 0 && next_data !== TEXTURE_THR_RESET)
      fail($sformatf("next access, a read of TEXTURE_THR, returned %08h, expected %08h, %s",
                     next_data, TEXTURE_THR_RESET, sweep_point));
    if (follow == 1) begin
      held_access(1'b0, REG_H1_JOB3, 32'h0, data);
      if (data !== 32'hABC)
        fail($sformatf("next access, a write of 00000abc to H1 of job 3, left %08h, %s", data, sweep_point));
    end
    check_acks(sweep_point);
  endtask

  task automatic test_reg_core_reset();
    logic [31:0] data;
    real         span;
    int          steps;
    int          performed_first;
    int          performed_again;
    repeat (4) cfg_drive_point();
    crossing_checks = 1'b1;
    port_acks = 0;
    accesses_acked = 0;
    sweep_point = "with no reset";

    // capture to reg_ack with no reset
    held_access(1'b0, REG_MIN_VALID, 32'h0, data);
    span = ack_edge_time - (raise_time - DRIVE_DELAY + cfg_period);
    steps = int'($ceil(span / (core_period / 4.0)));
    $display("register port: capture to reg_ack %.2f ns, %0d quarter core cycles", span, steps);

    for (int write = 0; write < 2; write++) begin
      performed_first = 0;
      performed_again = 0;
      for (int step = 0; step <= steps; step++)
        core_reset_in_access(write[0], step, performed_first, performed_again);
      if (write)
        $display("write against core reset: %0d performed before, %0d after", performed_first, performed_again);
      else
        $display("read against core reset: %0d performed before, %0d after", performed_first, performed_again);
    end
    crossing_checks = 1'b0;
  endtask

  // A write of TEXTURE_THR waits in the front end while the core is in
  // reset. The configuration pin falls, and the core pin rises the given
  // number of quarter core cycles later, so that the core's synchronizer
  // takes the request before, across or after the configuration reset's
  // entry. The requester drops the write with the pin and repeats it after
  // the reset (interface 6).
  task automatic cfg_reset_on_held_write(input int step);
    logic [31:0] data;
    logic [31:0] expected_value;
    real         phase;
    real         fall;
    phase = DRIVE_DELAY + (step % 4) * core_period / 4.0;

    core_drive_point();
    core_rst_n = 1'b0;
    core_fall_edges = 0;
    core_resets++;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);

    cfg_drive_point();
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = REG_TEXTURE_THR;
    reg_wdata = HELD_WRITE;
    outstanding = 1'b1;
    outstanding_we = 1'b1;
    outstanding_addr = REG_TEXTURE_THR;
    outstanding_wdata = HELD_WRITE;
    repeat (2) cfg_drive_point();

    fork
      cfg_reset_pulse(CFG_RESET_CYCLES);
      begin
        cfg_drive_point();
        fall = $realtime;
        reg_req = 1'b0;
        outstanding = 1'b0;
        dropped = 1'b1;
        dropped_we = 1'b1;
        dropped_addr = REG_TEXTURE_THR;
        dropped_wdata = HELD_WRITE;
        @(posedge core_clk);
        repeat (step / 4) @(posedge core_clk);
        #(phase);
        core_rst_n = 1'b1;
        sweep_point = $sformatf("with the core pin rising %.2f ns after the configuration pin falls on a held write",
                                $realtime - fall);
      end
    join
    repeat (RESET_ENTRY_EDGE) cfg_drive_point();

    held_access(1'b1, REG_TEXTURE_THR, HELD_WRITE, data);
    for (int index = 0; index < SCALARS; index++) begin
      expected_value = (SCALAR_ADDR[index] == REG_TEXTURE_THR) ? HELD_WRITE : SCALAR_RESET[index];
      held_access(1'b0, SCALAR_ADDR[index], 32'h0, data);
      if (data !== expected_value)
        fail($sformatf("register %04h reads %08h, expected %08h, %s",
                       SCALAR_ADDR[index], data, expected_value, sweep_point));
    end
    check_acks(sweep_point);
  endtask

  task automatic test_reg_cfg_reset();
    int steps;
    repeat (4) cfg_drive_point();
    crossing_checks = 1'b1;
    port_acks = 0;
    accesses_acked = 0;
    dropped_taken = 0;
    sweep_point = "";

    // core pin rising from the configuration pin's fall to one cfg_clk
    // cycle past the configuration reset's entry
    steps = int'(4.0 * (RESET_ENTRY_EDGE + 1) * cfg_period / core_period);
    for (int step = 0; step < steps; step++)
      cfg_reset_on_held_write(step);
    $display("configuration reset on a held write: the core took the dropped write at %0d of %0d steps",
             dropped_taken, steps);
    crossing_checks = 1'b0;
  endtask

  task automatic test_sections(input int sections, input int limit);
    for (int section = 0; section < sections; section++)
      run_section(section, limit);
  endtask

  task automatic test_backpressure();
    for (int section = 0; section < 2; section++) begin
      int held;
      core_drive_point();
      rec_ready = 1'b0;
      do_setup(section, SETUP_BEFORE);
      start_checks(section, 1'b0);
      stalls = 0;
      fork
        stream_section(section);
      join_none
      repeat (8 * TILE_TIME) @(posedge core_clk);
      #(DRIVE_DELAY);
      held = chk_ptr - first_record(section);
      if (held != 0)
        fail("record taken while rec_ready was low");
      rec_ready = 1'b1;
      wait_records(30000);
      wait (stream_done);
      $display("back-pressure section %0d: input stalled %0d cycles", section, stalls);
      if (stalls == 0)
        fail("back-pressure never reached s_axis_tready");
      do_reads(section);
    end
    queue_turns(2);
  endtask

  localparam int TURNS = 5;

  // The queue fills, and one drain times a record's arrival from the send
  // that frees its reservation. Each turn then sends one to three records
  // from a full queue and one more in the cycle before, of or after the
  // next arrival.
  task automatic queue_turns(input int section);
    int          turn_sends  [TURNS];
    int          turn_offset [TURNS];
    int unsigned start;
    int          arrival;
    int          first;
    int          sent;
    turn_sends = '{1, 1, 1, 2, 3};
    turn_offset = '{-1, 0, 1, 0, 0};

    core_drive_point();
    rec_ready = 1'b0;
    do_setup(section, SETUP_BEFORE);
    start_checks(section, 1'b0);
    first = chk_ptr;
    stalls = 0;
    fork
      stream_section(section);
    join_none
    repeat (6 * TILE_TIME) @(posedge core_clk);
    if (chk_ptr != first)
      fail("record taken while rec_ready was low");
    if (stalls == 0)
      fail("the record queue never held back the input");

    // drain
    core_drive_point();
    start = cycle;
    rec_ready = 1'b1;
    wait (chk_ptr == first + 5);
    core_drive_point();
    rec_ready = 1'b0;
    arrival = int'(record_cycle[records_seen - 1] - start) - 1;
    $display("record queue: a record arrives %0d cycles after the send that frees its entry",
             arrival);

    for (int turn = 0; turn < TURNS; turn++) begin
      repeat ((turn == 0 ? 6 : turn_sends[turn - 1] + 2) * TILE_TIME) @(posedge core_clk);
      sent = chk_ptr;
      core_drive_point();
      start = cycle;
      rec_ready = 1'b1;
      repeat (turn_sends[turn]) core_drive_point();
      rec_ready = 1'b0;
      while (int'(cycle - start) < arrival - 1 + turn_offset[turn])
        core_drive_point();
      rec_ready = 1'b1;
      core_drive_point();
      rec_ready = 1'b0;
      #(SAMPLE_DELAY);
      if (chk_ptr - sent != turn_sends[turn] + 1)
        fail($sformatf("queue turn %0d: %0d records sent, expected %0d", turn, chk_ptr - sent,
                       turn_sends[turn] + 1));
    end

    core_drive_point();
    rec_ready = 1'b1;
    wait_records(30000);
    wait (stream_done);
    do_reads(section);
  endtask

  task automatic test_lanes();
    string names [5];
    int    first;
    names = '{"rot0", "rot15", "rot20", "rot30", "alt3row"};
    for (int section = 0; section < 5; section++) begin
      first = records_seen;
      run_section(section, 40000);
      $display("FIGURE tile_cycles_%s %0d", names[section],
               mean_interval(first + 1, records_seen - 1));
    end

    // core reset in consecutive cycles of a waiting warp
    for (int offset = 0; offset < 4; offset++) begin
      do_setup(5, SETUP_BEFORE);
      start_checks(5, 1'b0);
      stream_section(5);
      repeat (200 + offset) @(posedge core_clk);
      core_reset_pulse(CORE_RESET_CYCLES);
      run_section(6, 30000);
    end
  endtask

  // commit sequences with the tile start at each step
  localparam int COMMIT_TILES = 17;

  real commit_req [0:COMMIT_TILES-1];
  real commit_ack [0:COMMIT_TILES-1];

  task automatic commit_sequence(input int step);
    int          entry;
    logic [31:0] unused;
    entry = 0;
    for (int i = 0; i < MAX_SETUP && setup[i] !== '1; i++) begin
      if (int'(setup[i][55:48]) != SETUP_TIMED)
        continue;
      if (entry / 10 == step) begin
        if (entry % 10 == step && step < 10)
          go_count++;
        if (entry % 10 == 9 && step > 10) begin
          fork
            reg_access(1'b1, setup[i][47:32], setup[i][31:0], unused);
            begin
              wait (req_raised);
              repeat (3 * (step - 10)) @(posedge core_clk);
              go_count++;
            end
          join
        end else begin
          reg_write(setup[i][47:32], setup[i][31:0]);
        end
        if (entry % 10 == 9) begin
          commit_req[step] = req_time;
          commit_ack[step] = ack_time;
        end
      end
      entry++;
    end
    if (step == 10)
      go_count++;
  endtask

  task automatic check_commit_records();
    int first;
    int old_count;
    int new_count;
    first = first_record(0);
    old_count = 0;
    new_count = 0;
    for (int k = 0; k < COMMIT_TILES; k++) begin
      bit may_old;
      bit may_new;
      may_old = tile_start_time[k] <= commit_ack[k];
      may_new = tile_start_time[k] >= commit_req[k];
      if (may_old && got[first + k] === exp_record(first + k))
        old_count++;
      else if (may_new && got[first + k] === alt[first + k][159:128])
        new_count++;
      else
        fail($sformatf("commit step %0d: record %08h, old set %08h (%0s), new set %08h (%0s)",
                       k, got[first + k], exp_record(first + k), may_old ? "allowed" : "not allowed",
                       alt[first + k][159:128], may_new ? "allowed" : "not allowed"));
    end
    $display("commit: %0d tiles on the old set, %0d on the new set", old_count, new_count);
  endtask

  task automatic snapshot_reads();
    logic [31:0] record;
    logic [31:0] value;
    int          match;
    int          seen_before;
    int          straddles;
    int          checked;
    straddles = 0;
    checked = 0;
    while (chk_ptr < chk_end) begin
      seen_before = chk_ptr;
      reg_read(REG_LAST_RECORD, record);
      match = -1;
      for (int i = first_record(1); i < chk_end; i++)
        if (expected[i][176] && exp_record(i) === record)
          match = i;
      if (match < 0) begin
        fail($sformatf("LAST_RECORD %08h matches no completed tile", record));
        continue;
      end
      for (int word = 0; word < 4; word++) begin
        reg_read(16'h0304 + 16'(4 * word), value);
        if (value !== expected[match][127 - 32 * word -: 32])
          fail($sformatf("snapshot word %0d of record %08h: expected %08h, read %08h",
                         word, record, expected[match][127 - 32 * word -: 32], value));
      end
      if (chk_ptr != seen_before)
        straddles++;
      checked++;
    end
    $display("snapshot: %0d read sequences, %0d across a tile end", checked, straddles);
  endtask

  task automatic test_commit();
    do_setup(0, SETUP_BEFORE);
    start_checks(0, 1'b1);
    fork
      stream_section(0);
    join_none
    for (int step = 0; step < COMMIT_TILES; step++) begin
      wait (load_ends == step);
      commit_sequence(step);
    end
    wait_records(30000);
    check_commit_records();

    start_checks(1, 1'b0);
    fork
      mid_writes(1);
      stream_section(1);
    join
    wait_records(30000);
    do_reads(1);
    if (!mid_done)
      fail("writes during the load were not performed");

    start_checks(2, 1'b0);
    fork
      stream_section(2);
      snapshot_reads();
    join
    wait_records(30000);
    do_reads(2);

    last_record_sweep(3);
    wait_records(30000);
    do_reads(3);
  endtask

  // ----- LAST_RECORD against a completion -----------------------------

  // source and check tile of one job, commands first and first + 1
  task automatic send_pair(input int first);
    send_tile(tiles[first]);
    send_tile(tiles[first + 1]);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  real core_edge_time;
  real core_tick;

  always @(posedge core_clk) begin
    core_tick = $realtime - core_edge_time;
    core_edge_time = $realtime;
  end

  // Core cycle count at the cfg_clk drive point the given number of periods
  // ahead, and whether a core edge falls within 5 ps of it
  function automatic int unsigned cycle_after(input int periods, output bit near_edge);
    longint span;
    longint tick;
    span = longint'(($realtime + periods * cfg_period - core_edge_time) * 1000.0);
    tick = longint'(core_tick * 1000.0);
    near_edge = span % tick < 5 || span % tick > tick - 5;
    return cycle + int'(span / tick);
  endfunction

  // The first tile times its record from its first beat. Every later tile
  // starts so that a LAST_RECORD read is raised a chosen number of cycles
  // from its record, and the offsets close in on the last one that returns
  // the older record. The reads on either side of it must each return one
  // whole record, with its own warp signature in the snapshot.
  task automatic last_record_sweep(input int section);
    int          commands [$];
    int          first;
    int          latency;
    int          target;
    int          periods;
    int          delay;
    int          offset;
    int          older;
    int          newer;
    int          on_target;
    bit          have_older;
    bit          have_newer;
    bit          near_edge;
    int unsigned start;
    int unsigned raise;
    int unsigned raised;
    logic [31:0] record;
    logic [31:0] signature;

    do_setup(section, SETUP_BEFORE);
    start_checks(section, 1'b0);
    first = chk_ptr;
    for (int i = 0; i < MAX_TILES && tiles[i] !== '1; i++)
      if (int'(tiles[i][63:56]) == section)
        commands.push_back(i);
    have_older = 1'b0;
    have_newer = 1'b0;
    older = 0;
    newer = 0;
    on_target = 0;

    core_drive_point();
    start = cycle;
    send_pair(commands[0]);
    wait (chk_ptr == first + 1);
    latency = int'(record_cycle[records_seen - 1] - start);

    for (int tile = 1; 2 * tile + 1 < commands.size(); tile++) begin
      if (have_older && have_newer && newer - older > 1)
        target = older + (newer - older) / 2;
      else if (have_older && have_newer)
        target = (tile % 2) ? older : newer;
      else if (have_newer)
        target = newer - 8;
      else if (have_older)
        target = older + 8;
      else
        target = -12;

      do
        cfg_drive_point();
      while ($realtime - core_edge_time < 0.005);
      periods = (latency + target) / 6;
      forever begin
        raise = cycle_after(periods, near_edge);
        delay = int'(raise - cycle) - target - latency - 1;
        if (delay >= 0 && !near_edge)
          break;
        periods++;
      end

      fork
        begin
          repeat (periods - 1) cfg_drive_point();
          reg_read(REG_LAST_RECORD, record);
          raised = req_cycle;
          reg_read(REG_LAST_WARP_SIG, signature);
        end
        begin
          core_drive_point();
          repeat (delay) core_drive_point();
          send_pair(commands[2 * tile]);
        end
      join
      wait (chk_ptr == first + tile + 1);
      offset = int'(raised - record_cycle[records_seen - 1]);
      on_target += int'(offset == target);

      if (record === exp_record(first + tile - 1)
          && signature === expected[first + tile - 1][127:96]) begin
        if (!have_older || offset > older)
          older = offset;
        have_older = 1'b1;
      end else if (record === exp_record(first + tile)
                   && signature === expected[first + tile][127:96]) begin
        if (!have_newer || offset < newer)
          newer = offset;
        have_newer = 1'b1;
      end else begin
        fail($sformatf("LAST_RECORD %08h, LAST_WARP_SIG %08h at %0d: neither %08h nor %08h",
                       record, signature, offset, exp_record(first + tile - 1),
                       exp_record(first + tile)));
      end
    end

    $display("LAST_RECORD: older record up to %0d cycles from the record, newer from %0d (%0d of %0d reads on target)",
             older, newer, on_target, commands.size() / 2 - 1);
    if (!have_older || !have_newer || newer != older + 1)
      fail("LAST_RECORD reads did not close in on a completion");
  endtask

  // ----- main ---------------------------------------------------------

  int    watchdog_us;
  string then_test;

  // A run may take a second test with +then=NAME, which starts where the
  // first one ends
  task automatic run_test(input string name);
    case (name)
      "workload":       test_workload();
      "core_reset":     test_core_reset();
      "cfg_reset":      test_cfg_reset();
      "resets":         test_resets();
      "protocol":       test_sections(case_sections(), 40000);
      "backpressure":   test_backpressure();
      "clamp":          test_sections(case_sections(), 30000);
      "lanes":          test_lanes();
      "frozen":         test_sections(case_sections(), 30000);
      "commit":         test_commit();
      "known":          test_sections(case_sections(), 30000);
      "regmap":         test_sections(case_sections(), 1000);
      "reg_core_reset": test_reg_core_reset();
      "reg_cfg_reset":  test_reg_cfg_reset();
      default:          fail({"unknown test ", name});
    endcase
  endtask

  initial begin
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = '0;
    s_axis_tid = '0;
    rec_ready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    errors = 0;
    cycle = 0;
    core_fall_edges = 0;
    cfg_fall_edges = 0;
    early_transfers = 0;
    reset_done = 1'b0;
    chk_section = 0;
    chk_ptr = 0;
    chk_end = 0;
    chk_deferred = 1'b0;
    tile_starts = 0;
    load_ends = 0;
    records_seen = 0;
    stalls = 0;
    stream_abort = 1'b0;
    stream_done = 1'b1;
    go_count = 0;
    gates = 0;
    mid_go = 1'b0;
    mid_done = 1'b0;
    req_at_edge = 1'b0;
    ack_before = 1'b0;
    req_raised = 1'b0;
    port_busy = 1'b0;
    cfg_reset_acted = 1'b0;
    watch_pending = 0;
    core_resets = 0;
    req_time = 0.0;
    ack_time = 0.0;
    crossing_checks = 1'b0;
    outstanding = 1'b0;
    dropped = 1'b0;
    dropped_taken = 0;
    port_acks = 0;
    accesses_acked = 0;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("then=%s", then_test))
      then_test = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";

    // The register-port tests have no case files
    if (test != "reg_core_reset" && test != "reg_cfg_reset")
      load_case();

    // The resets run starts from the random power-up state, where the RTL
    // assertions do not hold yet, so they wait for the first reset
    if (test == "resets") begin
      $assertoff;
      core_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      cfg_phase = 0.1 + 4.8 * (((seed * 7919) % 1000) / 1000.0);
    end else begin
      core_rst_n = 1'b0;
      cfg_rst_n = 1'b0;
    end
    cfg_running = 1'b1;
  end

  initial begin
    #1;
    watchdog_us = 150;
    if (test == "protocol" || test == "backpressure" || test == "commit" || test == "lanes"
        || test == "clamp")
      watchdog_us = 300;
    fork
      begin
        #(watchdog_us * 1000.0);
        $display("BENCH FAIL watchdog after %0d us in %s", watchdog_us, test);
        $finish;
      end
    join_none

    if (test != "resets")
      both_resets();

    run_test(test);
    if (then_test != "")
      run_test(then_test);

    wait (watch_pending == 0);
    repeat (20) @(posedge core_clk);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
