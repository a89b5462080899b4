Release 1.4 RTL: result word bit 49 SUSPECT and ID 0x4D4C4502, applied
by make to a copy of the release 1.3 RTL (patch -p1).

diff -ru a/rtl/top/mle_reg_fabric.sv b/rtl/top/mle_reg_fabric.sv
--- a/rtl/top/mle_reg_fabric.sv
+++ b/rtl/top/mle_reg_fabric.sv
@@ -56,7 +56,7 @@
   localparam logic [3:0] INDEX_MBIST_FAIL    = 4'd9;
   localparam logic [3:0] INDEX_NONE          = 4'd15;
 
-  localparam logic [31:0] ID_VALUE         = 32'h4D4C_4501;
+  localparam logic [31:0] ID_VALUE         = 32'h4D4C_4502;
   localparam logic [7:0]  RESET_DEAD_TIME  = 8'd40;
   localparam logic [11:0] RESET_STEP_LIMIT = 12'd2048;
   localparam logic [2:0]  SIZE_WORD        = 3'b010;
diff -ru a/rtl/top/mle_result_ring.sv b/rtl/top/mle_result_ring.sv
--- a/rtl/top/mle_result_ring.sv
+++ b/rtl/top/mle_result_ring.sv
@@ -129,10 +129,15 @@
   logic [7:0]   write_seq;
   logic [1:0]   occupancy;
   logic         read;
+  logic         suspect;
 
   assign write_seq = write_data[27:20];
   assign occupancy = fifo_count_q + {1'b0, read_pending_q};
 
+  // SUSPECT is set with any of EMPTY, OVERFLOW, CLAMP, CURVATURE and
+  // LOW_SIGNAL as the word is queued, so the lanes' own bit 49 stays clear.
+  assign suspect = |write_data[48:44];
+
   // A write wins over the drain read, which then waits for a free cycle
   assign read  = ~write & present_q[head_q] & (occupancy < 2'd2);
   assign drain = read;
@@ -140,7 +145,7 @@
   assign ram_ce    = write | read;
   assign ram_we    = write;
   assign ram_addr  = write ? write_seq : head_q;
-  assign ram_wdata = write_data;
+  assign ram_wdata = {write_data[63:50], write_data[49] | suspect, write_data[48:0]};
 
   always_ff @(posedge ring_clk) begin
     if (!rst_n) begin
