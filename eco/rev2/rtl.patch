diff --git a/rtl/core.sv b/rtl/core.sv
--- a/rtl/core.sv
+++ b/rtl/core.sv
@@ -91,6 +91,7 @@
   logic        state_idle;
   logic [15:0] motion;
   logic        motion_ready;
+  logic [2:0]  ref_count;
   logic        sel_rd_en;
   logic [3:0]  sel_rd_angle;
   logic [6:0]  sel_rd_bin;
@@ -337,6 +338,7 @@
     .refs         (active.refs),
     .frame_done   (frame_done),
     .motion       (motion),
+    .count        (ref_count),
     .motion_ready (motion_ready)
   );
 
@@ -348,6 +350,7 @@
     .frame_done   (frame_done),
     .frame_info   (frame_info),
     .sels         (active.sels),
+    .ref_count    (ref_count),
     .sel_rd_en    (sel_rd_en),
     .sel_rd_angle (sel_rd_angle),
     .sel_rd_bin   (sel_rd_bin),
diff --git a/rtl/regs.sv b/rtl/regs.sv
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -37,6 +37,7 @@
   localparam logic [6:0] ADDR_RX_ERRORS     = 7'h07;
   localparam logic [6:0] ADDR_AMP_THRESHOLD = 7'h08;
   localparam logic [6:0] ADDR_MOTION        = 7'h09;
+  localparam logic [6:0] ADDR_REVISION      = 7'h0A;
   localparam logic [6:0] ADDR_CAL           = 7'h10;
   localparam logic [6:0] ADDR_SEL           = 7'h20;
   localparam logic [6:0] ADDR_REF           = 7'h40;
@@ -229,6 +230,10 @@
     if (reg_addr == ADDR_MOTION) begin
       read_value = motion;
     end
+    // Revision 2 reads its number here; revision 1 reads 0.
+    if (reg_addr == ADDR_REVISION) begin
+      read_value = 16'h0002;
+    end
     for (int channel = 0; channel < CHANNELS; channel++) begin
       if (reg_addr == ADDR_CAL + 7'(channel)) begin
         read_value = shadow.cal[channel];
diff --git a/rtl/select.sv b/rtl/select.sv
--- a/rtl/select.sv
+++ b/rtl/select.sv
@@ -8,6 +8,7 @@
   input  logic                     frame_done,
   input  frame_info_t              frame_info,
   input  cell_sel_t [SELECTED-1:0] sels,
+  input  logic [2:0]               ref_count,
   output logic                     sel_rd_en,
   output logic [3:0]               sel_rd_angle,
   output logic [6:0]               sel_rd_bin,
@@ -184,7 +185,7 @@
     case (position)
       8'd0:    pkt_byte = 8'hA5;
       8'd1:    pkt_byte = header_frame;
-      8'd2:    pkt_byte = {4'b0, header_restart, header_gap};
+      8'd2:    pkt_byte = {1'b0, ref_count, header_restart, header_gap};
       8'd3:    pkt_byte = {2'b0, entries};
       default: pkt_byte = entry_byte;
     endcase
diff --git a/rtl/tap.sv b/rtl/tap.sv
--- a/rtl/tap.sv
+++ b/rtl/tap.sv
@@ -25,7 +25,7 @@
   localparam logic [3:0]  IR_BIST_STATUS = 4'b0101;
   localparam logic [3:0]  IR_MON_CTRL    = 4'b0110;
   localparam logic [3:0]  IR_MON_COUNT   = 4'b0111;
-  localparam logic [31:0] IDCODE         = 32'h14855001;
+  localparam logic [31:0] IDCODE         = 32'h24855001;
 
   typedef enum logic [3:0] {
     TEST_LOGIC_RESET = 4'h0,
diff --git a/rtl/tracker.sv b/rtl/tracker.sv
--- a/rtl/tracker.sv
+++ b/rtl/tracker.sv
@@ -12,6 +12,7 @@
   input  cell_sel_t [REFERENCES-1:0] refs,
   input  logic                       frame_done,
   output logic [15:0]                motion,
+  output logic [2:0]                 count,
   output logic                       motion_ready
 );
 
@@ -22,7 +23,6 @@
   logic signed [17:0]    u_wide;
   logic signed [17:0]    weighted_u;
   logic signed [17:0]    sum;
-  logic [2:0]            count;
 
   for (genvar j = 0; j < REFERENCES; j++) begin : g_reference
     assign hit[j] = res_usable && refs[j].enable
@@ -48,7 +48,8 @@
     endcase
   end
 
-  // The first result of a frame starts a new sum.
+  // The first result of a frame starts a new sum and count, usable or not,
+  // so a frame without a usable reference reports n = 0 (revision 2).
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       sum <= '0;
diff --git a/rtl/unwrap.sv b/rtl/unwrap.sv
--- a/rtl/unwrap.sv
+++ b/rtl/unwrap.sv
@@ -380,7 +380,11 @@
       res_usable <= 1'b0;
     end else begin
       res_valid <= stage_valid[4];
-      res_usable <= stage_valid[4] && !decide_restart && !cell4.low_amp;
+      // Revision 2: a cell whose step the neighbor rule overruled by a whole
+      // turn in this frame gives no reference result. The slip comes from
+      // the cycle-4 registers, so the pipeline keeps its length.
+      res_usable <= stage_valid[4] && !decide_restart && !cell4.low_amp
+                    && !(decide_slip_down || decide_slip_up);
     end
   end
 
