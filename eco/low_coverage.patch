# =====================================================================
# low_coverage.patch
# Record bit 2: low coverage of the tile
# =====================================================================

diff --git a/rtl/ccm_normalizer.sv b/rtl/ccm_normalizer.sv
index 2185c9e..afcc49f 100644
--- a/rtl/ccm_normalizer.sv
+++ b/rtl/ccm_normalizer.sv
@@ -16,7 +16,8 @@ module ccm_normalizer
   input  block_sums_t  block,
   output logic         row_done,
   output logic         res_valid,
-  output tile_result_t res
+  output tile_result_t res,
+  output logic         res_sparse
 );
 
   // ----- descriptor queue ---------------------------------------------
@@ -364,6 +365,17 @@ module ccm_normalizer
     end
   end
 
+  // ----- low coverage -------------------------------------------------
+
+  // A block under min_valid marks the tile. The flag is read beside res in
+  // the res_valid cycle and clears after it, so res needs no copy of it.
+  always_ff @(posedge clk) begin
+    if (rst || res_valid)
+      res_sparse <= 1'b0;
+    else if (phase == 5'd7 && block_held.n < head.min_valid)
+      res_sparse <= 1'b1;
+  end
+
   // ----- result -------------------------------------------------------
 
   assign pop = pending || (!busy && count != '0 && head.abandoned);
diff --git a/rtl/ccm_record.sv b/rtl/ccm_record.sv
index b5cfd5b..6cd6437 100644
--- a/rtl/ccm_record.sv
+++ b/rtl/ccm_record.sv
@@ -15,6 +15,7 @@ module ccm_record
   output logic                    rsv_ok,
   input  logic                    res_valid,
   input  tile_result_t            res,
+  input  logic                    res_sparse,
   output logic [31:0]             rec_data,
   output logic                    rec_valid,
   input  logic                    rec_ready,
@@ -61,6 +62,9 @@ module ccm_record
   assign word[3]     = res.abandoned | res.unattributed;
   assign word[2:0]   = '0;
 
+  // An abandoned tile tests no block, so res_sparse is 0 with it
+  assert property (@(posedge clk) disable iff (rst) !res_valid || !res.abandoned || !res_sparse);
+
   // ----- record queue -------------------------------------------------
 
   // Entry 0 drives the port, so the queue shifts down on every send
@@ -92,8 +96,28 @@ module ccm_record
     end
   end
 
+  // ----- low coverage bit of the queue ---------------------------------
+
+  // Bit 2 has a queue of its own whose free entries follow res_sparse, so
+  // a record takes its flag without a load strobe, and the late rec_ready
+  // only selects between an entry's value and the next entry's, one gate
+  // ahead of the register.
+  logic [4:0] sparse_held;
+  logic [3:0] entry_sparse;
+
+  always_comb begin
+    for (int entry = 0; entry < 4; entry++)
+      sparse_held[entry] = entry_valid[entry] ? entry_sparse[entry] : res_sparse;
+    sparse_held[4] = res_sparse;
+  end
+
+  always_ff @(posedge clk) begin
+    for (int entry = 0; entry < 4; entry++)
+      entry_sparse[entry] <= send ? sparse_held[entry + 1] : sparse_held[entry];
+  end
+
   assign rec_valid = entry_valid[0];
-  assign rec_data  = entry_data[0];
+  assign rec_data  = {entry_data[0][31:3], entry_sparse[0], entry_data[0][1:0]};
 
   // Registered to keep the late rec_ready out of the counter path
   always_ff @(posedge clk) begin
@@ -182,7 +206,7 @@ module ccm_record
       last_luma_mask <= '0;
       last_grad_mask <= '0;
     end else if (signature_take) begin
-      last_record    <= word;
+      last_record    <= {word[31:3], res_sparse, word[1:0]};
       last_warp_sig  <= signature[0];
       last_kept_mask <= res.kept_mask;
       last_luma_mask <= res.luma_mask;
diff --git a/rtl/gavia_ccm.sv b/rtl/gavia_ccm.sv
index 2772de6..a85db30 100644
--- a/rtl/gavia_ccm.sv
+++ b/rtl/gavia_ccm.sv
@@ -380,6 +380,7 @@ module gavia_ccm
 
   logic         res_valid;
   tile_result_t res;
+  logic         res_sparse;
 
   ccm_normalizer u_normalizer (
     .clk        (core_clk),
@@ -392,7 +393,8 @@ module gavia_ccm
     .block      (row_block),
     .row_done   (row_done),
     .res_valid  (res_valid),
-    .res        (res)
+    .res        (res),
+    .res_sparse (res_sparse)
   );
 
   // ----- records ------------------------------------------------------
@@ -407,6 +409,7 @@ module gavia_ccm
     .rsv_ok        (rsv_ok),
     .res_valid     (res_valid),
     .res           (res),
+    .res_sparse    (res_sparse),
     .rec_data      (rec_data),
     .rec_valid     (rec_valid),
     .rec_ready     (rec_ready),
