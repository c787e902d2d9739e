diff -ru a/rtl/oaken_control.sv b/rtl/oaken_control.sv
--- a/rtl/oaken_control.sv
+++ b/rtl/oaken_control.sv
@@ -22,6 +22,7 @@
 
   output logic             ctrl_accept_en,
   output logic             ctrl_issue_en,
+  output logic             ctrl_strict,
   output logic [7:0]       win_enable,
   output logic [7:0][45:0] win_base,
   output logic [7:0][45:0] win_limit,
@@ -142,6 +143,7 @@
     .read_data      (read_data),
     .ctrl_accept_en (ctrl_accept_en),
     .ctrl_issue_en  (ctrl_issue_en),
+    .ctrl_strict    (ctrl_strict),
     .win_enable     (win_enable),
     .win_base       (win_base),
     .win_limit      (win_limit),
diff -ru a/rtl/oaken_ha.sv b/rtl/oaken_ha.sv
--- a/rtl/oaken_ha.sv
+++ b/rtl/oaken_ha.sv
@@ -57,6 +57,7 @@
 
   logic                                 accept_en;
   logic                                 issue_en;
+  logic                                 strict;
   logic [7:0]                           win_enable;
   logic [7:0][45:0]                     win_base;
   logic [7:0][45:0]                     win_limit;
@@ -142,6 +143,7 @@
     .ahb_hresp      (ahb_hresp),
     .ctrl_accept_en (accept_en),
     .ctrl_issue_en  (issue_en),
+    .ctrl_strict    (strict),
     .win_enable     (win_enable),
     .win_base       (win_base),
     .win_limit      (win_limit),
@@ -178,6 +180,7 @@
     .ing_ro           (ing_ro),
     .ing_fence        (ing_fence),
     .accept_en        (accept_en),
+    .strict           (strict),
     .win_enable       (win_enable),
     .win_base         (win_base),
     .win_limit        (win_limit),
diff -ru a/rtl/oaken_ingress.sv b/rtl/oaken_ingress.sv
--- a/rtl/oaken_ingress.sv
+++ b/rtl/oaken_ingress.sv
@@ -19,6 +19,7 @@
   input  logic                  ing_fence,
 
   input  logic                  accept_en,
+  input  logic                  strict,
   input  logic [7:0]            win_enable,
   input  logic [7:0][45:0]      win_base,
   input  logic [7:0][45:0]      win_limit,
@@ -57,6 +58,7 @@
   logic [15:0]          rid_q;
   logic                 ro_q;
   logic                 fence_q;
+  logic                 strict_q;
   logic [7:0]           base_high_above;
   logic [7:0]           base_high_equal;
   logic [7:0]           base_low_reached;
@@ -116,6 +118,7 @@
     rid_q <= ing_rid;
     ro_q <= ing_ro;
     fence_q <= ing_fence;
+    strict_q <= strict;
   end
 
   oaken_clock_gate u_beat1_gate (
@@ -178,7 +181,7 @@
   assign line_data = {data1_q, data0_q};
   assign line_header = '{fence: fence_q, ro: ro_q, rid: rid_q, addr: addr_q, be: {be1_q, be0_q}};
   assign line_list = list_q;
-  assign line_strong = !ro_q | (|window_hit);
+  assign line_strong = !ro_q | (|window_hit) | strict_q;
   assign list_next = list_d;
   assign list_capture = beat0_taken_q;
 
diff -ru a/rtl/oaken_register_file.sv b/rtl/oaken_register_file.sv
--- a/rtl/oaken_register_file.sv
+++ b/rtl/oaken_register_file.sv
@@ -15,6 +15,7 @@
 
   output logic             ctrl_accept_en,
   output logic             ctrl_issue_en,
+  output logic             ctrl_strict,
   output logic [7:0]       win_enable,
   output logic [7:0][45:0] win_base,
   output logic [7:0][45:0] win_limit,
@@ -39,7 +40,7 @@
   logic             window_space;
   logic [2:0]       window_index;
   logic [2:0]       window_register;
-  logic [1:0]       ctrl_q;
+  logic [2:0]       ctrl_q;
   logic             ctrl_clk;
   logic             cpl_drop_q;
   logic [31:0]      status_value;
@@ -83,14 +84,15 @@
 
   always_ff @(posedge ctrl_clk) begin
     if (!rst_n) begin
-      ctrl_q <= 2'b10;
+      ctrl_q <= 3'b010;
     end else begin
-      ctrl_q <= write_data[1:0];
+      ctrl_q <= write_data[2:0];
     end
   end
 
   assign ctrl_accept_en = ctrl_q[0];
   assign ctrl_issue_en = ctrl_q[1];
+  assign ctrl_strict = ctrl_q[2];
 
   // STATUS
   // a drop in the same cycle as the clearing write wins, so no drop goes unflagged
@@ -215,7 +217,7 @@
       endcase
     end else begin
       case (byte_address)
-        12'h000: read_value = {30'd0, ctrl_q};
+        12'h000: read_value = {29'd0, ctrl_q};
         12'h004: read_value = status_value;
         12'h008: read_value = CONFIG_VALUE;
         12'h010: read_value = counter[0];
