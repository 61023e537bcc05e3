diff -ru a/rtl/fpr_engine.sv b/rtl/fpr_engine.sv
--- a/rtl/fpr_engine.sv	2026-12-28 01:17:09.389279278 +0000
+++ b/rtl/fpr_engine.sv	2026-12-28 01:17:09.391467812 +0000
@@ -90,7 +90,7 @@
   logic [3:0]                command_toggle;
 
   // Status
-  logic [3:0]                status;
+  logic [4:0]                status;
   logic [15:0]               frame_count;
   logic [9:0]                line_number;
   logic [15:0]               drop_count;
@@ -98,7 +98,7 @@
   logic [15:0]               ext_count;
   logic [15:0]               map_error_count;
   logic [15:0]               frame_abort_count;
-  logic [4:0]                irq_events;
+  logic [5:0]                irq_events;
 
   // Line context and configuration copy
   logic                      line_convert;
diff -ru a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv	2026-12-28 01:17:09.394402264 +0000
+++ b/rtl/register_file.sv	2026-12-28 01:17:09.397440658 +0000
@@ -47,7 +47,7 @@
   output logic [3:0]                command_toggle,
 
   // Core status, read directly
-  input  logic [3:0]                status,
+  input  logic [4:0]                status,
   input  logic [15:0]               frame_count,
   input  logic [9:0]                line_number,
   input  logic [15:0]               drop_count,
@@ -56,7 +56,7 @@
   input  logic [15:0]               map_error_count,
   input  logic [15:0]               frame_abort_count,
   input  logic [FILTER_TAPS*10-1:0] weights,
-  input  logic [4:0]                irq_events
+  input  logic [5:0]                irq_events
 );
 
   localparam logic [31:0] BLOCK_ID = 32'h4650_5231;
@@ -73,9 +73,9 @@
   logic        config_clk;
   logic        config_hold_n;
   logic        config_rst_n;
-  logic [4:0]  irq_enable;
-  logic [4:0]  irq_status;
-  logic [4:0]  irq_clear;
+  logic [5:0]  irq_enable;
+  logic [5:0]  irq_status;
+  logic [5:0]  irq_clear;
   logic [31:0] read_value;
   logic [11:0] read_address;
 
@@ -222,9 +222,9 @@
   // Interrupt enables, read by the control domain alone
   always_ff @(posedge config_clk or negedge axil_rst_n) begin
     if (!axil_rst_n) begin
-      irq_enable <= 5'd0;
+      irq_enable <= 6'd0;
     end else if (write_address == 12'h080 && w_strobe[0]) begin
-      irq_enable <= w_data[4:0];
+      irq_enable <= w_data[5:0];
     end
   end
 
@@ -249,11 +249,11 @@
   end
 
   // Sticky status, an event wins over a clear
-  assign irq_clear = (write_effect && write_address == 12'h084 && w_strobe[0]) ? w_data[4:0] : 5'd0;
+  assign irq_clear = (write_effect && write_address == 12'h084 && w_strobe[0]) ? w_data[5:0] : 6'd0;
 
   always_ff @(posedge axil_clk or negedge axil_rst_n) begin
     if (!axil_rst_n) begin
-      irq_status <= 5'd0;
+      irq_status <= 6'd0;
       irq        <= 1'b0;
     end else begin
       irq_status <= (irq_status & ~irq_clear) | irq_events;
@@ -276,9 +276,9 @@
       12'h020: read_value = {24'd0, cfg_afe_quiet};
       12'h024: read_value = {20'd0, cfg_base_shift, 4'd0, cfg_mu};
       12'h028: read_value = {16'd0, cfg_ref_threshold};
-      12'h080: read_value = {27'd0, irq_enable};
-      12'h084: read_value = {27'd0, irq_status};
-      12'h100: read_value = {28'd0, status};
+      12'h080: read_value = {26'd0, irq_enable};
+      12'h084: read_value = {26'd0, irq_status};
+      12'h100: read_value = {27'd0, status};
       12'h104: read_value = {16'd0, frame_count};
       12'h108: read_value = {22'd0, line_number};
       12'h10C: read_value = {16'd0, drop_count};
diff -ru a/rtl/scan_sequencer.sv b/rtl/scan_sequencer.sv
--- a/rtl/scan_sequencer.sv	2026-12-28 01:17:09.400318788 +0000
+++ b/rtl/scan_sequencer.sv	2026-12-28 01:17:09.403216211 +0000
@@ -65,7 +65,7 @@
   input  logic        copy_select,
 
   // Status and counters
-  output logic [3:0]  status,
+  output logic [4:0]  status,
   output logic [15:0] frame_count,
   output logic [9:0]  line_number,
   output logic [15:0] drop_count,
@@ -73,7 +73,7 @@
   output logic [15:0] ext_count,
   output logic [15:0] map_error_count,
   output logic [15:0] frame_abort_count,
-  output logic [4:0]  irq_events
+  output logic [5:0]  irq_events
 );
 
   typedef enum logic [3:0] {
@@ -98,6 +98,7 @@
   localparam int EVENT_TIMEOUT = 2;
   localparam int EVENT_MAP_ERROR = 3;
   localparam int EVENT_EXTEND = 4;
+  localparam int EVENT_AFE_READY = 5;
 
   state_t      state;
   logic        copy_enable;
@@ -135,8 +136,9 @@
   logic        frame_done;
   logic        frame_abort;
   logic        row_discard;
-  logic [4:0]  events;
-  logic [4:0]  events_q;
+  logic [5:0]  events;
+  logic [5:0]  events_q;
+  logic        quiet_ok_q;
 
   // Copy the toggles, issuing nothing while either side is in reset
   always_ff @(posedge clk) begin
@@ -420,7 +422,7 @@
   end
 
   // Status
-  assign status = {copy_select, baseline_ready, (state == INIT) && rst_n, run_request || in_frame};
+  assign status = {!quiet_ok && rst_n, copy_select, baseline_ready, (state == INIT) && rst_n, run_request || in_frame};
 
   // Interrupt events, held two cycles for the control clock
   assign events[EVENT_FRAME_DONE] = frame_done;
@@ -428,12 +430,15 @@
   assign events[EVENT_TIMEOUT]    = timeout_event;
   assign events[EVENT_MAP_ERROR]  = map_error_event || row_discard || frame_abort;
   assign events[EVENT_EXTEND]     = decision_extend_q;
+  assign events[EVENT_AFE_READY]  = quiet_ok && !quiet_ok_q;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      events_q   <= 5'd0;
-      irq_events <= 5'd0;
+      quiet_ok_q <= 1'b0;
+      events_q   <= 6'd0;
+      irq_events <= 6'd0;
     end else begin
+      quiet_ok_q <= quiet_ok;
       events_q   <= events;
       irq_events <= events | events_q;
     end
