--- rtl/core/vpu_core.sv
+++ rtl/core/vpu_core.sv
@@ -35,6 +35,7 @@
 
   // control and buffer access
   input  logic               dispatch_enable,
+  input  logic               short_first,
   input  logic               ibuf_req,
   input  logic               ibuf_write,
   input  logic [9:0]         ibuf_addr,
@@ -445,6 +446,7 @@
     .bind_valid     (bind_valid),
     .bind_target    (bind_target),
     .bind_next      (bind_next),
+    .short_first    (short_first),
     .fill_valid     (fill_valid),
     .fill_regset    (fill_regset),
     .bound_word     (bound_word),
--- rtl/core/vpu_status_table.sv
+++ rtl/core/vpu_status_table.sv
@@ -19,6 +19,7 @@
   input  logic          bind_valid,
   input  logic [9:0]    bind_target,
   input  logic [9:0]    bind_next,
+  input  logic          short_first,
 
   output logic [7:0]    fill_valid,
   output logic [15:0]   fill_regset,
@@ -80,7 +81,7 @@
       copy_full        <= !neither_full;
       copy_nonempty    <= rows_nonempty;
     end
-    regroup_select    <= row_choice;
+    regroup_select    <= row_choice | (neither_full & short_first);
     copy_long_regset  <= long_regset;
     copy_short_regset <= short_regset;
   end
--- rtl/scratchpad/scratchpad.sv
+++ rtl/scratchpad/scratchpad.sv
@@ -87,7 +87,6 @@
     end
   end
 
-  assign ingress_win  = ingress_ready;
   assign ingress_idle = !ingress_win;
 
   // ---------------------------------------------------------------- ingress
@@ -95,6 +94,7 @@
   logic [511:0] row_write_data;
   logic [8:0]   read_pointer;
   logic [3:0]   resident;
+  logic [2:0]   skid_count;
   logic         packet_accept;
   logic [23:0]  packet_user;
 
@@ -113,6 +113,7 @@
     .row_data           (row_write_data),
     .read_pointer       (read_pointer),
     .resident           (resident),
+    .skid_count         (skid_count),
     .packet_accept      (packet_accept),
     .packet_user        (packet_user),
     .pkt_new            (pkt_new),
@@ -183,6 +184,16 @@
     );
   end
 
+  // ---------------------------------------------------------------- ingress grant, revision B1
+  // A ready row yields every bank to the lanes while the skid buffer holds
+  // fewer than two beats and any queue head is valid.
+  logic skid_low;
+  logic lane_waiting;
+
+  assign skid_low     = (skid_count < 3'd2);
+  assign lane_waiting = (head_valid != '0);
+  assign ingress_win  = ingress_ready & !(skid_low & lane_waiting);
+
   // ---------------------------------------------------------------- banks
   // The egress read takes all banks only when none has a read-modify-write
   // open, so egress_select needs no term of the bank it drives.
--- rtl/scratchpad/spad_ingress.sv
+++ rtl/scratchpad/spad_ingress.sv
@@ -19,6 +19,7 @@
 
   input  logic [8:0]   read_pointer,
   input  logic [3:0]   resident,
+  output logic [2:0]   skid_count,
   output logic         packet_accept,
   output logic [23:0]  packet_user,
 
@@ -117,6 +118,7 @@
   logic [2:0] count_pushed;
   logic [2:0] count_popped;
 
+  assign skid_count   = count;
   assign count_pushed = count + 3'(push);
   assign count_popped = count_pushed - 3'd1;
 
--- rtl/top/vpu_apb.sv
+++ rtl/top/vpu_apb.sv
@@ -17,6 +17,7 @@
   output logic        apb_pslverr,
 
   output logic        dispatch_enable,
+  output logic        short_first,
   input  logic        pkt_new,
   input  logic        pkt_sent,
   input  logic        pkt_drop,
@@ -114,7 +115,8 @@
     .thread_faults   (thread_faults),
     .idle            (idle),
     .resident        (resident),
-    .dispatch_enable (dispatch_enable)
+    .dispatch_enable (dispatch_enable),
+    .short_first     (short_first)
   );
 
 endmodule
--- rtl/top/vpu_registers.sv
+++ rtl/top/vpu_registers.sv
@@ -18,7 +18,8 @@
   input  logic [4:0]  thread_faults,
   input  logic        idle,
   input  logic [3:0]  resident,
-  output logic        dispatch_enable
+  output logic        dispatch_enable,
+  output logic        short_first
 );
 
   localparam logic [15:0] ADDR_CTRL     = 16'h0000;
@@ -76,12 +77,13 @@
   end
 
   // ---------------------------------------------------------------- control
-  // CTRL bit 1 is kept for a later revision: it reads 0 and a write to it is ignored
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       dispatch_enable <= 1'b0;
+      short_first     <= 1'b0;
     end else if (access && write && addr == ADDR_CTRL) begin
       dispatch_enable <= wdata[0];
+      short_first     <= wdata[1];
     end
   end
 
@@ -92,7 +94,7 @@
     error = 1'b0;
     case (addr)
       ADDR_CTRL: begin
-        rdata = {31'd0, dispatch_enable};
+        rdata = {30'd0, short_first, dispatch_enable};
       end
       ADDR_STATUS: begin
         rdata = {20'd0, resident, 7'd0, idle};
--- rtl/top/wacke_vpu.sv
+++ rtl/top/wacke_vpu.sv
@@ -64,6 +64,7 @@
   logic                      pkt_sent;
 
   logic                      dispatch_enable;
+  logic                      short_first;
   logic [4:0]                thread_faults;
   logic                      idle;
   logic [3:0]                resident;
@@ -104,6 +105,7 @@
     .apb_pready      (apb_pready),
     .apb_pslverr     (apb_pslverr),
     .dispatch_enable (dispatch_enable),
+    .short_first     (short_first),
     .pkt_new         (pkt_new),
     .pkt_sent        (pkt_sent),
     .pkt_drop        (pkt_drop),
@@ -139,6 +141,7 @@
     .pkt_sent        (pkt_sent),
     .pkt_release     (pkt_release),
     .dispatch_enable (dispatch_enable),
+    .short_first     (short_first),
     .ibuf_req        (ibuf_req),
     .ibuf_write      (ibuf_write),
     .ibuf_addr       (ibuf_addr),
