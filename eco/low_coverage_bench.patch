# =====================================================================
# low_coverage_bench.patch
# Model, cases and bench of record bit 2
# =====================================================================

diff --git a/model/ccm_model.py b/model/ccm_model.py
index 928b4e5..5e33aea 100644
--- a/model/ccm_model.py
+++ b/model/ccm_model.py
@@ -279,13 +279,17 @@ class TileResult:
     grad_mask: int = 0
     shifted: bool = False
     corrupted: bool = False
+    low_coverage: bool = False
 
 
 def normalize(blocks, desc):
     result = TileResult()
     for k, s in enumerate(blocks):
         va, vb, cov = moments(s.n, s.saa, s.sa, s.sbb, s.sb, s.sab)
-        if s.n < desc.min_valid or vb < desc.texture_thr:
+        if s.n < desc.min_valid:
+            result.low_coverage = True
+            continue
+        if vb < desc.texture_thr:
             continue
         result.kept += 1
         result.kept_mask |= 1 << k
@@ -345,6 +349,7 @@ def record_word(desc, result=None):
     word |= result.fail_luma << 10
     word |= result.fail_grad << 4
     word |= int(desc.unattributed) << 3
+    word |= int(result.low_coverage) << 2
     return word
 
 
@@ -708,6 +713,15 @@ def self_test():
     assert block.read(reg_job_cfg(1)) == 0x0210
     assert block.read(reg_h(2, 8)) == 0x1000000
     assert block.read(REG_FLAG_LIMITS) == 0x0808
+
+    # low coverage against min_valid, and never on an abandoned tile
+    desc = Descriptor(0, 0, H_IDENTITY, 64, 0, 0, 0, 0, 0, 0, 1)
+    full = [BlockSums(n=64) for _ in range(32)]
+    assert not normalize(full, desc).low_coverage
+    desc.min_valid = 65
+    assert record_word(desc, normalize(full, desc)) & 4
+    desc.abandoned = True
+    assert record_word(desc) == 1 << 3
     return True
 
 
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 509567a..e8bea3b 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -135,6 +135,48 @@ class Pair:
         self.check = pool.add(check)
 
 
+# ----- low coverage ----------------------------------------------------
+
+# Five pixels of block 0, or of block 31, fall outside the window, so that
+# block keeps SHORT_VALID valid pixels and every other block 64
+FIRST_SHORT = Homography(1, 0.1, -0.5, 0, 1, 4)
+LAST_SHORT = Homography(1, 0, 10, 0.1, 1, 26.1)
+SHORT_VALID = 59
+
+# Whole-pixel shifts issue alike, so their tiles take the same cycles. The
+# second loses column 0, which leaves 56 pixels in blocks 0, 8, 16 and 24.
+SHIFTED = Homography(1, 0, 20, 0, 1, 10)
+SHIFTED_EDGE = Homography(1, 0, -1, 0, 1, 10)
+EDGE_VALID = 56
+
+
+def valid_counts(homography):
+    h = ccm.coefficients(homography.raw())
+    counts = [0] * 32
+    for v in range(ccm.CHK_HEIGHT):
+        for u in range(ccm.CHK_WIDTH):
+            if not ccm.map_pixel(h, u, v).invalid:
+                counts[8 * (v >> 3) + (u >> 3)] += 1
+    return counts
+
+
+class CoveragePairs:
+
+    def __init__(self, pool, rng):
+        full = [64] * 32
+        self.first = Pair(pool, rng, FIRST_SHORT)
+        self.last = Pair(pool, rng, LAST_SHORT)
+        self.shifted = Pair(pool, rng, SHIFTED)
+        self.edge = Pair(pool, rng, SHIFTED_EDGE)
+        assert valid_counts(FIRST_SHORT) == [SHORT_VALID] + full[1:]
+        assert valid_counts(LAST_SHORT) == full[1:] + [SHORT_VALID]
+        assert valid_counts(SHIFTED) == full
+        assert valid_counts(SHIFTED_EDGE) == [EDGE_VALID if k % 8 == 0 else 64 for k in range(32)]
+
+    def pair(self, short):
+        return self.edge if short else self.shifted
+
+
 # ----- one bench run ---------------------------------------------------
 
 def expand(command, words):
@@ -337,7 +379,7 @@ def run_workload(pool, pairs):
     return case
 
 
-def run_core_reset(pool, pairs):
+def run_core_reset(pool, pairs, coverage):
     case = Case("core_reset", pool)
     workload_setup(case)
     case.write(ccm.REG_MIN_VALID, 20)
@@ -350,10 +392,22 @@ def run_core_reset(pool, pairs):
     workload_round(case, pairs, 1)
     case.read(ccm.REG_RECORDS)
     case.read(ccm.reg_frame_sig(0))
+
+    # core reset after a short first block, then a full tile
+    case.next_section()
+    case.write(ccm.REG_MIN_VALID, SHORT_VALID + 1)
+    case.commit(0, FIRST_SHORT)
+    case.job_tile(coverage.first, 0, 1)
+    case.next_section(core_reset=True)
+    case.read(ccm.REG_LAST_RECORD)
+    case.next_section()
+    workload_setup(case)
+    workload_round(case, pairs, 0, jobs=(0,))
+    case.read(ccm.REG_LAST_RECORD)
     return case
 
 
-def run_cfg_reset(pool, pairs):
+def run_cfg_reset(pool, pairs, coverage):
     case = Case("cfg_reset", pool)
     workload_setup(case)
     case.write(ccm.REG_MIN_VALID, 24)
@@ -361,6 +415,15 @@ def run_cfg_reset(pool, pairs):
         workload_round(case, pairs, round_index)
     case.read(ccm.REG_MIN_VALID)
     case.read(ccm.REG_RECORDS)
+
+    # configuration reset after a short first block, then a full tile
+    case.next_section()
+    case.write(ccm.REG_MIN_VALID, SHORT_VALID + 1)
+    case.commit(0, FIRST_SHORT)
+    case.job_tile(coverage.first, 0, 1)
+    case.job_tile(pairs[1][0], 1, 2)
+    case.read(ccm.REG_LAST_RECORD)
+    case.read(ccm.REG_MIN_VALID)
     return case
 
 
@@ -372,7 +435,7 @@ def run_resets(pool, pairs):
     return case
 
 
-def run_protocol(pool, pairs):
+def run_protocol(pool, pairs, coverage):
     case = Case("protocol", pool)
     case.watch = True
     p = [jp[0] for jp in pairs]
@@ -439,10 +502,32 @@ def run_protocol(pool, pairs):
     case.job_tile(p[1], 1, 2)
     case.read(ccm.REG_PROTO_ERRORS)
     case.read(ccm.REG_RECORDS)
+
+    # abandoned tiles right after short ones
+    case.next_section()
+    case.write(ccm.REG_MIN_VALID, SHORT_VALID + 1)
+    case.commit(0, LAST_SHORT)
+    case.commit(1, FIRST_SHORT)
+    case.job_tile(coverage.last, 0, 1)
+    case.source(p[1], 1)
+    case.check(p[1], 2, error=ERR_CAMERA, beat=40, wrong=3)
+    case.job_tile(coverage.first, 1, 2)
+    case.job_tile(p[2], 2, 0)
+    case.source(coverage.last, 0, error=ERR_LINE, beat=7)
+    case.job_tile(q[2], 2, 0)
+    case.read(ccm.REG_LAST_RECORD)
+    case.read(ccm.REG_RECORDS)
     return case
 
 
-def run_backpressure(pool, pairs, rotated):
+# Short (S) and full (F) tiles of the queue turns. The bench lets the queue
+# fill, drains it once, then sends one to three records and one more in the
+# cycle before, of or after a record's arrival. Tiles 11, 15 and 18 arrive
+# in that cycle, so they are short and the record ahead of each is full.
+QUEUE_ORDER = "SFFSFSSFFSFSFFFSSFSFSFFS"
+
+
+def run_backpressure(pool, pairs, rotated, coverage):
     case = Case("backpressure", pool)
     workload_setup(case)
     for round_index in range(2):
@@ -454,6 +539,19 @@ def run_backpressure(pool, pairs, rotated):
         for job in range(4):
             case.job_tile(rotated[round_index % len(rotated)], job, (job + 1) % 4)
     case.read(ccm.REG_RECORDS)
+
+    # queue turns
+    case.next_section()
+    case.write(ccm.REG_MIN_VALID, EDGE_VALID + 1)
+    case.commit(0, SHIFTED)
+    case.commit(1, SHIFTED_EDGE)
+    for job in range(4):
+        case.job(job, job, (job + 1) % 4, enable=job < 2)
+    for kind in QUEUE_ORDER:
+        short = kind == "S"
+        case.job_tile(coverage.pair(short), int(short), int(short) + 1)
+    case.read(ccm.REG_LAST_RECORD)
+    case.read(ccm.REG_RECORDS)
     return case
 
 
@@ -694,7 +792,10 @@ def run_frozen(pool, pairs):
     return case
 
 
-def run_commit(pool, pairs):
+LAST_RECORD_TILES = 10
+
+
+def run_commit(pool, pairs, coverage):
     case = Case("commit", pool)
     old = WORKLOAD_H[0]
     new = Homography(1.0, -1 / 6, 33.0, 1 / 6, 1.0, 0.9)
@@ -735,10 +836,23 @@ def run_commit(pool, pairs):
     for index in range(6):
         case.job_tile(pairs[0][index % 2], 2, 3)
     case.read(ccm.REG_RECORDS)
+
+    # LAST_RECORD read at chosen cycles about each completion
+    case.next_section()
+    case.write(ccm.REG_MIN_VALID, EDGE_VALID + 1)
+    case.commit(0, SHIFTED)
+    case.commit(1, SHIFTED_EDGE)
+    case.job(0, 0, 1)
+    case.job(1, 1, 2)
+    for index in range(LAST_RECORD_TILES):
+        short = index % 2
+        case.job_tile(coverage.pair(short), short, short + 1)
+    case.read(ccm.REG_LAST_RECORD)
+    case.read(ccm.REG_LAST_WARP_SIG)
     return case
 
 
-def run_known(pool, pairs):
+def run_known(pool, pairs, coverage):
     case = Case("known", pool)
     homography = Homography(1.02, -0.15, 28.0, 0.17, 0.98, 1.5, g=0.0004, h=-0.0006)
     case.write(ccm.REG_TEXTURE_THR, 1100000)
@@ -798,6 +912,38 @@ def run_known(pool, pairs):
         case.read(ccm.REG_LAST_RECORD)
         case.read(ccm.REG_LAST_WARP_SIG)
     case.read(ccm.REG_RECORDS)
+
+    # one short block, first or last, at MIN_VALID and one below it
+    for pair, homography in ((coverage.first, FIRST_SHORT), (coverage.last, LAST_SHORT)):
+        for min_valid in (SHORT_VALID, SHORT_VALID + 1):
+            case.next_section()
+            case.write(ccm.REG_TEXTURE_THR, 0x00010000)
+            case.write(ccm.REG_MIN_VALID, min_valid)
+            case.commit(0, homography)
+            case.job_tile(pair, 0, 1)
+            case.read(ccm.REG_LAST_RECORD)
+
+    # MIN_VALID at its maximum, where every block is short, and at 0 and 1
+    # with blocks that hold no valid pixel
+    empty = CLAMP_SETS[0][0]
+    for min_valid, homography, pair in ((127, WORKLOAD_H[0], pairs[0][0]),
+                                        (0, empty, pairs[0][1]), (1, empty, pairs[0][1])):
+        case.next_section()
+        case.write(ccm.REG_MIN_VALID, min_valid)
+        case.commit(0, homography)
+        case.job_tile(pair, 0, 1)
+        case.read(ccm.REG_LAST_RECORD)
+
+    # short and full tiles back to back
+    case.next_section()
+    case.write(ccm.REG_MIN_VALID, SHORT_VALID + 1)
+    for job, homography in enumerate((LAST_SHORT, FIRST_SHORT, WORKLOAD_H[2], WORKLOAD_H[3])):
+        case.commit(job, homography)
+    tiles = (coverage.last, coverage.first, pairs[2][0], pairs[3][0])
+    for job in (0, 2, 1, 3, 2, 1, 0, 3):
+        case.job_tile(tiles[job], job, (job + 1) % 4)
+    case.read(ccm.REG_LAST_RECORD)
+    case.read(ccm.REG_RECORDS)
     return case
 
 
@@ -1063,19 +1209,20 @@ def main():
     pairs = [[Pair(pool, rng, WORKLOAD_H[job]) for _ in range(2)] for job in range(4)]
     rotated = [Pair(pool, rng, centred(1.0, angle)) for angle in ROTATIONS]
     alternate = Pair(pool, rng, ALTERNATE_ROWS)
+    coverage = CoveragePairs(pool, random.Random(17))
 
     cases = [
         run_workload(pool, pairs),
-        run_core_reset(pool, pairs),
-        run_cfg_reset(pool, pairs),
+        run_core_reset(pool, pairs, coverage),
+        run_cfg_reset(pool, pairs, coverage),
         run_resets(pool, pairs),
-        run_protocol(pool, pairs),
-        run_backpressure(pool, pairs, rotated[2:3]),
+        run_protocol(pool, pairs, coverage),
+        run_backpressure(pool, pairs, rotated[2:3], coverage),
         run_clamp(pool, pairs, random.Random(13)),
         run_lanes(pool, rotated, alternate),
         run_frozen(pool, pairs),
-        run_commit(pool, pairs),
-        run_known(pool, pairs),
+        run_commit(pool, pairs, coverage),
+        run_known(pool, pairs, coverage),
         run_regmap(pool),
     ]
     for case in cases:
@@ -1090,8 +1237,9 @@ def main():
         records = len(case.expect)
         kept = [(r.word >> 16) & 63 for _, r, _ in case.expect if r.completed]
         luma = [(r.word >> 10) & 63 for _, r, _ in case.expect if r.completed]
-        print("%-13s tiles %3d  records %3d  kept %s  luma fails %s" % (
-            case.name, len(case.tiles), records, kept[:8], luma[:8]))
+        short = sum(1 for _, r, _ in case.expect if r.word & 4)
+        print("%-13s tiles %3d  records %3d  short %2d  kept %s  luma fails %s" % (
+            case.name, len(case.tiles), records, short, kept[:8], luma[:8]))
     print("pool words", len(pool.words))
     clamp = next(case for case in cases if case.name == "clamp")
     print("clamp: seed table bits reached %d of %d, floor-edge tiles %d" % (
diff --git a/tb/gavia_ccm_tb.sv b/tb/gavia_ccm_tb.sv
index 86bce37..52b8a91 100644
--- a/tb/gavia_ccm_tb.sv
+++ b/tb/gavia_ccm_tb.sv
@@ -36,6 +36,8 @@ module gavia_ccm_tb;
   localparam logic [15:0] REG_LAST_RECORD   = 16'h0300;
   localparam logic [15:0] REG_LAST_WARP_SIG = 16'h0304;
 
+  localparam logic [31:0] LOW_COVERAGE = 32'h0000_0004;
+
   // Reset entry is the third rising edge after the pin falls
   localparam int RESET_ENTRY_EDGE  = 3;
   localparam int CORE_RESET_CYCLES = 16;
@@ -43,6 +45,11 @@ module gavia_ccm_tb;
   localparam int TILE_TIME         = 1300;
   localparam int STEADY_RECORD     = 8;
 
+  // From an idle pipeline a tile's first block row is tested about 300
+  // cycles after its last beat and its record follows about 1,360 cycles
+  // after it, so a reset here falls inside the tile
+  localparam int RESET_IN_TILE = 700;
+
   // ----- clocks -------------------------------------------------------
 
   real  core_period = 0.941;
@@ -134,6 +141,7 @@ module gavia_ccm_tb;
   // ----- case data ----------------------------------------------------
 
   string test;
+  string cases;
   int    seed;
 
   logic [63:0]  pool     [0:POOL_WORDS-1];
@@ -145,13 +153,13 @@ module gavia_ccm_tb;
 
   task automatic load_case();
     string prefix;
-    prefix = {"tests/cases/", test};
+    prefix = {cases, "/", test};
     foreach (tiles[i]) tiles[i] = '1;
     foreach (setup[i]) setup[i] = '1;
     foreach (expected[i]) expected[i] = '1;
     foreach (alt[i]) alt[i] = '1;
     foreach (reads[i]) reads[i] = '1;
-    $readmemh("tests/cases/pool.hex", pool);
+    $readmemh({cases, "/pool.hex"}, pool);
     $readmemh({prefix, "_tiles.hex"}, tiles);
     $readmemh({prefix, "_setup.hex"}, setup);
     $readmemh({prefix, "_expect.hex"}, expected);
@@ -175,6 +183,11 @@ module gavia_ccm_tb;
 
   always @(posedge core_clk) cycle <= cycle + 1;
 
+  function automatic string record_note(input logic [31:0] expected_word,
+                                        input logic [31:0] seen);
+    return ((expected_word ^ seen) === LOW_COVERAGE) ? " (low coverage bit only)" : "";
+  endfunction
+
   // ----- reset pins ---------------------------------------------------
 
   int  core_fall_edges;
@@ -239,8 +252,8 @@ module gavia_ccm_tb;
     end else begin
       got[chk_ptr] = data;
       if (!chk_deferred && data !== exp_record(chk_ptr))
-        fail($sformatf("record %0d of section %0d: expected %08h, seen %08h",
-                       chk_ptr, chk_section, exp_record(chk_ptr), data));
+        fail($sformatf("record %0d of section %0d: expected %08h, seen %08h%s", chk_ptr,
+                       chk_section, exp_record(chk_ptr), data, record_note(exp_record(chk_ptr), data)));
       if (!chk_deferred && expected[chk_ptr][178])
         watch_record(chk_ptr);
       chk_ptr++;
@@ -276,6 +289,7 @@ module gavia_ccm_tb;
   bit   port_busy;
   bit   cfg_reset_acted;
   real  req_time;
+  int unsigned req_cycle;
   real  ack_time;
   bit   req_raised;
 
@@ -312,6 +326,7 @@ module gavia_ccm_tb;
     reg_addr = addr;
     reg_wdata = wdata;
     req_time = $realtime;
+    req_cycle = cycle;
     req_raised = 1'b1;
     waited = 0;
     forever begin
@@ -344,7 +359,8 @@ module gavia_ccm_tb;
     logic [31:0] data;
     reg_read(addr, data);
     if (data !== value)
-      fail($sformatf("register %04h: expected %08h, read %08h", addr, value, data));
+      fail($sformatf("register %04h: expected %08h, read %08h%s", addr, value, data,
+                     addr == REG_LAST_RECORD ? record_note(value, data) : ""));
   endtask
 
   // ----- warp signatures ----------------------------------------------
@@ -634,6 +650,33 @@ module gavia_ccm_tb;
     if (early_transfers > 3)
       fail("more than three transfers between the pin and reset entry");
     run_section(2, 30000);
+
+    // again once a short block of the tile has been tested
+    reset_in_tile(3, 1'b1);
+    start_checks(4, 1'b0);
+    do_reads(4);
+    run_section(5, 30000);
+  endtask
+
+  // A reset of one domain while a tile of the section is in the normalizer
+  task automatic reset_in_tile(input int section, input bit core);
+    int loaded;
+    do_setup(section, SETUP_BEFORE);
+    start_checks(section, 1'b0);
+    loaded = load_ends;
+    fork
+      stream_section(section);
+    join_none
+    wait (load_ends == loaded + 1);
+    repeat (RESET_IN_TILE) @(posedge core_clk);
+    if (chk_ptr != first_record(section))
+      fail($sformatf("section %0d: the tile completed before the reset", section));
+    if (core) begin
+      core_reset_pulse(CORE_RESET_CYCLES);
+      wait (stream_done);
+    end else begin
+      cfg_reset_pulse(CFG_RESET_CYCLES);
+    end
   endtask
 
   task automatic test_cfg_reset();
@@ -651,6 +694,11 @@ module gavia_ccm_tb;
     wait_records(30000);
     wait (stream_done);
     do_reads(0);
+
+    reset_in_tile(1, 1'b0);
+    wait_records(30000);
+    wait (stream_done);
+    do_reads(1);
   endtask
 
   // core reset placed at each core cycle of one register access
@@ -773,6 +821,75 @@ module gavia_ccm_tb;
         fail("back-pressure never reached s_axis_tready");
       do_reads(section);
     end
+    queue_turns(2);
+  endtask
+
+  localparam int TURNS = 5;
+
+  // The queue fills, and one drain times a record's arrival from the send
+  // that frees its reservation. Each turn then sends one to three records
+  // from a full queue and one more in the cycle before, of or after the
+  // next arrival.
+  task automatic queue_turns(input int section);
+    int          turn_sends  [TURNS];
+    int          turn_offset [TURNS];
+    int unsigned start;
+    int          arrival;
+    int          first;
+    int          sent;
+    turn_sends = '{1, 1, 1, 2, 3};
+    turn_offset = '{-1, 0, 1, 0, 0};
+
+    core_drive_point();
+    rec_ready = 1'b0;
+    do_setup(section, SETUP_BEFORE);
+    start_checks(section, 1'b0);
+    first = chk_ptr;
+    stalls = 0;
+    fork
+      stream_section(section);
+    join_none
+    repeat (6 * TILE_TIME) @(posedge core_clk);
+    if (chk_ptr != first)
+      fail("record taken while rec_ready was low");
+    if (stalls == 0)
+      fail("the record queue never held back the input");
+
+    // drain
+    core_drive_point();
+    start = cycle;
+    rec_ready = 1'b1;
+    wait (chk_ptr == first + 5);
+    core_drive_point();
+    rec_ready = 1'b0;
+    arrival = int'(record_cycle[records_seen - 1] - start) - 1;
+    $display("record queue: a record arrives %0d cycles after the send that frees its entry",
+             arrival);
+
+    for (int turn = 0; turn < TURNS; turn++) begin
+      repeat ((turn == 0 ? 6 : turn_sends[turn - 1] + 2) * TILE_TIME) @(posedge core_clk);
+      sent = chk_ptr;
+      core_drive_point();
+      start = cycle;
+      rec_ready = 1'b1;
+      repeat (turn_sends[turn]) core_drive_point();
+      rec_ready = 1'b0;
+      while (int'(cycle - start) < arrival - 1 + turn_offset[turn])
+        core_drive_point();
+      rec_ready = 1'b1;
+      core_drive_point();
+      rec_ready = 1'b0;
+      #(SAMPLE_DELAY);
+      if (chk_ptr - sent != turn_sends[turn] + 1)
+        fail($sformatf("queue turn %0d: %0d records sent, expected %0d", turn, chk_ptr - sent,
+                       turn_sends[turn] + 1));
+    end
+
+    core_drive_point();
+    rec_ready = 1'b1;
+    wait_records(30000);
+    wait (stream_done);
+    do_reads(section);
   endtask
 
   task automatic test_lanes();
@@ -923,6 +1040,146 @@ module gavia_ccm_tb;
     join
     wait_records(30000);
     do_reads(2);
+
+    last_record_sweep(3);
+    wait_records(30000);
+    do_reads(3);
+  endtask
+
+  // ----- LAST_RECORD against a completion -----------------------------
+
+  // source and check tile of one job, commands first and first + 1
+  task automatic send_pair(input int first);
+    send_tile(tiles[first]);
+    send_tile(tiles[first + 1]);
+    s_axis_tvalid = 1'b0;
+    s_axis_tlast = 1'b0;
+  endtask
+
+  real core_edge_time;
+  real core_tick;
+
+  always @(posedge core_clk) begin
+    core_tick = $realtime - core_edge_time;
+    core_edge_time = $realtime;
+  end
+
+  // Core cycle count at the cfg_clk drive point the given number of periods
+  // ahead, and whether a core edge falls within 5 ps of it
+  function automatic int unsigned cycle_after(input int periods, output bit near_edge);
+    longint span;
+    longint tick;
+    span = longint'(($realtime + periods * cfg_period - core_edge_time) * 1000.0);
+    tick = longint'(core_tick * 1000.0);
+    near_edge = span % tick < 5 || span % tick > tick - 5;
+    return cycle + int'(span / tick);
+  endfunction
+
+  // The first tile times its record from its first beat. Every later tile
+  // starts so that a LAST_RECORD read is raised a chosen number of cycles
+  // from its record, and the offsets close in on the last one that returns
+  // the older record. The reads on either side of it must each return one
+  // whole record, with its own warp signature in the snapshot.
+  task automatic last_record_sweep(input int section);
+    int          commands [$];
+    int          first;
+    int          latency;
+    int          target;
+    int          periods;
+    int          delay;
+    int          offset;
+    int          older;
+    int          newer;
+    int          on_target;
+    bit          have_older;
+    bit          have_newer;
+    bit          near_edge;
+    int unsigned start;
+    int unsigned raise;
+    int unsigned raised;
+    logic [31:0] record;
+    logic [31:0] signature;
+
+    do_setup(section, SETUP_BEFORE);
+    start_checks(section, 1'b0);
+    first = chk_ptr;
+    for (int i = 0; i < MAX_TILES && tiles[i] !== '1; i++)
+      if (int'(tiles[i][63:56]) == section)
+        commands.push_back(i);
+    have_older = 1'b0;
+    have_newer = 1'b0;
+    older = 0;
+    newer = 0;
+    on_target = 0;
+
+    core_drive_point();
+    start = cycle;
+    send_pair(commands[0]);
+    wait (chk_ptr == first + 1);
+    latency = int'(record_cycle[records_seen - 1] - start);
+
+    for (int tile = 1; 2 * tile + 1 < commands.size(); tile++) begin
+      if (have_older && have_newer && newer - older > 1)
+        target = older + (newer - older) / 2;
+      else if (have_older && have_newer)
+        target = (tile % 2) ? older : newer;
+      else if (have_newer)
+        target = newer - 8;
+      else if (have_older)
+        target = older + 8;
+      else
+        target = -12;
+
+      do
+        cfg_drive_point();
+      while ($realtime - core_edge_time < 0.005);
+      periods = (latency + target) / 6;
+      forever begin
+        raise = cycle_after(periods, near_edge);
+        delay = int'(raise - cycle) - target - latency - 1;
+        if (delay >= 0 && !near_edge)
+          break;
+        periods++;
+      end
+
+      fork
+        begin
+          repeat (periods - 1) cfg_drive_point();
+          reg_read(REG_LAST_RECORD, record);
+          raised = req_cycle;
+          reg_read(REG_LAST_WARP_SIG, signature);
+        end
+        begin
+          core_drive_point();
+          repeat (delay) core_drive_point();
+          send_pair(commands[2 * tile]);
+        end
+      join
+      wait (chk_ptr == first + tile + 1);
+      offset = int'(raised - record_cycle[records_seen - 1]);
+      on_target += int'(offset == target);
+
+      if (record === exp_record(first + tile - 1)
+          && signature === expected[first + tile - 1][127:96]) begin
+        if (!have_older || offset > older)
+          older = offset;
+        have_older = 1'b1;
+      end else if (record === exp_record(first + tile)
+                   && signature === expected[first + tile][127:96]) begin
+        if (!have_newer || offset < newer)
+          newer = offset;
+        have_newer = 1'b1;
+      end else begin
+        fail($sformatf("LAST_RECORD %08h, LAST_WARP_SIG %08h at %0d: neither %08h nor %08h",
+                       record, signature, offset, exp_record(first + tile - 1),
+                       exp_record(first + tile)));
+      end
+    end
+
+    $display("LAST_RECORD: older record up to %0d cycles from the record, newer from %0d (%0d of %0d reads on target)",
+             older, newer, on_target, commands.size() / 2 - 1);
+    if (!have_older || !have_newer || newer != older + 1)
+      fail("LAST_RECORD reads did not close in on a completion");
   endtask
 
   // ----- main ---------------------------------------------------------
@@ -976,6 +1233,8 @@ module gavia_ccm_tb;
       test = "workload";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
+    if (!$value$plusargs("cases=%s", cases))
+      cases = "tests/cases";
     load_case();
 
     // The resets run starts from the random power-up state, where the RTL
