--- a/tb/kab_tile_tb.sv
+++ b/tb/kab_tile_tb.sv
@@ -5,7 +5,7 @@
   import kab_pkg::*;
 
   localparam int KEY_ENTRIES = 1 + 256 * SLICES;
-  localparam int ROW_ENTRIES = 1 + 64 * ROW_WORDS;
+  localparam int ROW_ENTRIES = 1 + 256 * ROW_WORDS;
   localparam int SCHEDULE_ENTRIES = 2048;
   localparam int LATENCY_LIMIT = 25;
   localparam int MAGIC = 32'h4B41_4243;
@@ -18,6 +18,7 @@
 
   // run settings
   string  test;
+  string  cases;
   real    period_ns;
   int     seed;
   bit     shuffle_loads;
@@ -224,14 +225,16 @@
 
     if (!$value$plusargs("test=%s", test)) test = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    if (!$value$plusargs("cases=%s", cases)) cases = "tile";
     void'($urandom(seed));
     shuffle_loads = (test == "gaps");
 
-    $readmemh("tests/cases/tile/keys.hex", key_pool);
-    $readmemh("tests/cases/tile/rows.hex", row_pool);
-    $readmemh({"tests/cases/tile/", test, ".hex"}, schedule);
+    $readmemh({"tests/cases/", cases, "/keys.hex"}, key_pool);
+    $readmemh({"tests/cases/", cases, "/rows.hex"}, row_pool);
+    $readmemh({"tests/cases/", cases, "/", test, ".hex"}, schedule);
     if (key_pool[0] !== 256'(MAGIC) || row_pool[0] !== 64'(MAGIC) || schedule[0] !== 96'(MAGIC)) begin
-      $error("case files for test %s are missing or stale: run tests/gen_cases.py", test);
+      $error("case files for test %s in tests/cases/%s are missing or stale: run their generator",
+             test, cases);
       $display("BENCH FAIL");
       $finish;
     end
--- a/tb/kab_top_tb.sv
+++ b/tb/kab_top_tb.sv
@@ -54,6 +54,7 @@
 
   // run settings
   string test;
+  string cases;
   int    seed;
 
   // block ports
@@ -492,7 +493,8 @@
     for (int i = 1; i <= pool_count; i++) checksum ^= pool[i][31:0];
     if (checksum !== op[55:24] || templates[1 + template_count][31:0] !==
         templates[template_count][31:0] + templates[template_count][63:32]) begin
-      $error("further case files for test %s are stale: run tests/cases/top/more_cases.py", test);
+      $error("case files that tests/cases/%s/%s.hex extends are stale: run their generators", cases,
+             test);
       $display("BENCH FAIL");
       $finish;
     end
@@ -518,15 +520,17 @@
 
     if (!$value$plusargs("test=%s", test)) test = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    if (!$value$plusargs("cases=%s", cases)) cases = "top";
     void'($urandom(seed));
 
     $readmemh("tests/cases/top/pool.hex", pool);
     $readmemh("tests/cases/top/expect.hex", expect_beats);
     $readmemh("tests/cases/top/templates.hex", templates);
-    $readmemh({"tests/cases/top/", test, ".hex"}, ops);
+    $readmemh({"tests/cases/", cases, "/", test, ".hex"}, ops);
     if (pool[0] !== 256'(MAGIC) || expect_beats[0] !== 64'(MAGIC) ||
         templates[0] !== 64'(MAGIC) || ops[0] !== 64'(MAGIC)) begin
-      $error("case files for test %s are missing or stale: run tests/gen_cases.py", test);
+      $error("case files for test %s in tests/cases/%s are missing or stale: run their generator",
+             test, cases);
       $display("BENCH FAIL");
       $finish;
     end
@@ -534,6 +538,20 @@
     $readmemh("tests/cases/top/more_expect.hex", expect_beats);
     $readmemh("tests/cases/top/more_templates.hex", templates);
 
+    // Another case set extends the same pools after the further cases, and
+    // its op files start with the check of what they extend.
+    if (cases != "top") begin
+      $readmemh({"tests/cases/", cases, "/pool.hex"}, pool);
+      $readmemh({"tests/cases/", cases, "/expect.hex"}, expect_beats);
+      $readmemh({"tests/cases/", cases, "/templates.hex"}, templates);
+      if (ops[1][63:60] != OP_CASES) begin
+        $error("tests/cases/%s/%s.hex does not begin with the check of the case files it extends",
+               cases, test);
+        $display("BENCH FAIL");
+        $finish;
+      end
+    end
+
     // both resets from power-up
     core_rst_n = 1'b0;
     fabric_rst_n = 1'b0;
@@ -549,7 +567,7 @@
     run_ops();
 
     // further ops of some runs, from their own case file
-    more_ops = {"tests/cases/top/more_", test, ".hex"};
+    more_ops = {"tests/cases/", cases, "/more_", test, ".hex"};
     more_file = $fopen(more_ops, "r");
     if (more_file != 0) begin
       $fclose(more_file);
