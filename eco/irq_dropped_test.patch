--- a/tb/fellhorn_mdm_tb.sv
+++ b/tb/fellhorn_mdm_tb.sv
@@ -121,6 +121,12 @@
   // ------------------------------------------------------------------
   // Case files
   // ------------------------------------------------------------------
+
+  // The ECO's cases are written into its copy of the sources
+`ifndef CASES_FOLDER
+  `define CASES_FOLDER "build/eco2/src/tests/cases"
+`endif
+
   logic [47:0] ingress      [INGRESS_DEPTH];
   logic [47:0] egress       [EGRESS_DEPTH];
   logic [15:0] radio        [RADIO_DEPTH];
@@ -266,7 +272,7 @@
       core_period = 12.82;
     for (int i = 0; i < SETUP_DEPTH; i++)
       setup[i] = '0;
-    $readmemh({"tests/cases/", test_name, "/setup.hex"}, setup);
+    $readmemh({`CASES_FOLDER, "/", test_name, "/setup.hex"}, setup);
     ingress_count    = int'(setup[0]);
     egress_count     = int'(setup[1]);
     radio_count      = int'(setup[2]);
@@ -286,23 +292,23 @@
     search_limit     = int'(setup[16]) > 0 ? int'(setup[16]) : MAX_SEARCH_CYCLES;
     gap_samples      = int'(setup[17]);
     if (ingress_count == 0) begin
-      $display("BENCH FAIL no case tests/cases/%s", test_name);
+      $display("BENCH FAIL no case %s/%s", `CASES_FOLDER, test_name);
       $finish;
     end
-    $readmemh({"tests/cases/", test_name, "/ingress.hex"}, ingress, 0, ingress_count - 1);
+    $readmemh({`CASES_FOLDER, "/", test_name, "/ingress.hex"}, ingress, 0, ingress_count - 1);
     if (egress_count > 0)
-      $readmemh({"tests/cases/", test_name, "/egress.hex"}, egress, 0, egress_count - 1);
+      $readmemh({`CASES_FOLDER, "/", test_name, "/egress.hex"}, egress, 0, egress_count - 1);
     if (radio_count > 0)
-      $readmemh({"tests/cases/", test_name, "/radio.hex"}, radio, 0, radio_count - 1);
+      $readmemh({`CASES_FOLDER, "/", test_name, "/radio.hex"}, radio, 0, radio_count - 1);
     if (tx_count > 0)
-      $readmemh({"tests/cases/", test_name, "/tx.hex"}, tx_expected, 0, tx_count - 1);
+      $readmemh({`CASES_FOLDER, "/", test_name, "/tx.hex"}, tx_expected, 0, tx_count - 1);
     if (segment_count > 0) begin
-      $readmemh({"tests/cases/", test_name, "/segments.hex"}, segment_hold, 0, segment_count - 1);
+      $readmemh({`CASES_FOLDER, "/", test_name, "/segments.hex"}, segment_hold, 0, segment_count - 1);
       for (int i = 0; i < segment_count; i++)
         segment_gap[i] = '0;
       if (gap_samples != 0)
-        $readmemh({"tests/cases/", test_name, "/gaps.hex"}, segment_gap, 0, segment_count - 1);
-      $readmemh({"tests/cases/", test_name, "/rx.hex"}, rx_samples, 0, segment_count * segment_samples - 1);
+        $readmemh({`CASES_FOLDER, "/", test_name, "/gaps.hex"}, segment_gap, 0, segment_count - 1);
+      $readmemh({`CASES_FOLDER, "/", test_name, "/rx.hex"}, rx_samples, 0, segment_count * segment_samples - 1);
     end
     packet_total = 0;
     for (int i = 0; i < egress_count; i++) begin
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -6,7 +6,9 @@
 from the reference model in ``model/fellhorn`` and must not be edited by
 hand. Run ``python3 model/gen_cases.py`` (or name the runs to write) from
 the repository root. The generator is seeded per run, so the files are
-reproduced exactly.
+reproduced exactly. The testbench reads them below ``tests/cases``, or
+below the folder that the define CASES_FOLDER names, so that a patched
+copy of the sources runs its own cases.
 
 1. Runs
 =======
