diff --git a/tb/calcite_rdr_tb.sv b/tb/calcite_rdr_tb.sv
index b141bad..3a6feee 100644
--- a/tb/calcite_rdr_tb.sv
+++ b/tb/calcite_rdr_tb.sv
@@ -855,14 +855,14 @@ module calcite_rdr_tb;
     for (int index = 0; index < COMMAND_DEPTH; index++) begin
       commands[index] = '0;
     end
-    path = {"tests/cases/", test_name, ".cmd.hex"};
+    path = {"build/change/tests/cases/", test_name, ".cmd.hex"};
     $readmemh(path, commands);
-    path = {"tests/cases/", test_name, ".tiles.hex"};
+    path = {"build/change/tests/cases/", test_name, ".tiles.hex"};
     $readmemh(path, tile_beats);
-    path = {"tests/cases/", test_name, ".cand.hex"};
+    path = {"build/change/tests/cases/", test_name, ".cand.hex"};
     $readmemh(path, candidates);
     if (commands[0][127:120] != OPCODE_CANDIDATE_BASE) begin
-      fail($sformatf("no case files for run %s under tests/cases", test_name));
+      fail($sformatf("no case files for run %s under build/change/tests/cases", test_name));
     end
     if (int'(commands[0][119:112]) != rdr_pkg::SEARCH_RANGE) begin
       fail($sformatf("case files were written for search range %0d but the RTL has %0d: rerun model.gen_cases",
