Release 1.4 testbench: SUSPECT check on every result word, ID 0x4D4C4502
and the patched cases under the build folder, applied by make to a copy.

diff -ru a/tb/mle_top_tb.sv b/tb/mle_top_tb.sv
--- a/tb/mle_top_tb.sv
+++ b/tb/mle_top_tb.sv
@@ -23,7 +23,7 @@
   localparam logic [11:0] REG_TABLE_DATA_HI = 12'h020;
   localparam logic [11:0] REG_MBIST_FAIL    = 12'h024;
 
-  localparam logic [31:0] ID_VALUE          = 32'h4D4C_4501;
+  localparam logic [31:0] ID_VALUE          = 32'h4D4C_4502;
   localparam int          RESET_DEAD_TIME   = 40;
   localparam int          RESET_STEP_LIMIT  = 2048;
 
@@ -407,7 +407,8 @@
     return 1'b1;
   endfunction
 
-  string case_root = "tests/cases";
+  // Release 1.4's cases are the patched model's, made under the build folder
+  string case_root = "build/eco/src/tests/cases";
 
   function automatic string case_path(string name, string suffix);
     return $sformatf("%s/w%0d/%s.%s", case_root, WIDTH, name, suffix);
@@ -708,9 +709,9 @@
   endfunction
 
   function automatic string result_fields(logic [63:0] word);
-    return $sformatf("tau %05h seq %02h signal %04h flags %05b lane %0d zero bits %03h/%01h",
-                     word[19:0], word[27:20], word[43:28], word[48:44], word[53:52], word[63:54],
-                     word[51:49]);
+    return $sformatf("tau %05h seq %02h signal %04h flags %05b suspect %0b lane %0d zero bits %03h/%01h",
+                     word[19:0], word[27:20], word[43:28], word[48:44], word[49], word[53:52], word[63:54],
+                     word[51:50]);
   endfunction
 
   // Expected word with the sequence and lane that the bench expects
@@ -723,8 +724,9 @@
   endfunction
 
   function automatic void check_result(logic [63:0] word);
-    int  t;
-    bit  match;
+    int          t;
+    bit          match;
+    logic [63:0] own_fields_mask;
     if (results_seen < MAX_RESULTS) begin
       result_ns[results_seen] = $realtime;
     end
@@ -738,11 +740,22 @@
     ticket_result[t]    = word;
     ticket_result_ns[t] = $realtime;
     ticket_state[t]     = TICKET_DONE;
+
+    // SUSPECT is the OR of the five flags on every word. A word that breaks
+    // this is named here alone, and the comparison below leaves its bit 49
+    // out.
+    own_fields_mask = RESULT_OWN_FIELDS;
+    if (word[49] != |word[48:44]) begin
+      fail($sformatf("%s pixel %0d: SUSPECT %0b with flags %05b", case_name[ticket_case[t]], ticket_index[t],
+                     word[49], word[48:44]));
+      own_fields_mask[49] = 1'b1;
+    end
+
     if (ticket_free_check[t]) begin
       return;
     end
-    match = ((word & ~RESULT_OWN_FIELDS) == (ticket_expected[t] & ~RESULT_OWN_FIELDS))
-         || ((word & ~RESULT_OWN_FIELDS) == (ticket_other[t] & ~RESULT_OWN_FIELDS));
+    match = ((word & ~own_fields_mask) == (ticket_expected[t] & ~own_fields_mask))
+         || ((word & ~own_fields_mask) == (ticket_other[t] & ~own_fields_mask));
     if (!match) begin
       fail($sformatf("%s pixel %0d: expected %s, got %s", case_name[ticket_case[t]], ticket_index[t],
                      result_fields(own_fields(ticket_expected[t], t, word)), result_fields(word)));
