--- a/rtl/src_ahb_regs.sv
+++ b/rtl/src_ahb_regs.sv
@@ -30,7 +30,7 @@
   localparam logic [9:0] ADDRESS_STATUS = 10'h003;
   localparam logic [9:0] ADDRESS_WINDOWS = 10'h004;
   localparam logic [5:0] ADDRESS_QP = 6'h01;                 // word addresses 0x10 to 0x1F
-  localparam logic [31:0] ID_VALUE = 32'h5352_0110 + ENGINES;   // bits 7:4: revision 1
+  localparam logic [31:0] ID_VALUE = 32'h5352_0120 + ENGINES;   // bits 7:4: revision 2
   localparam logic [PARAMETER_BITS-1:0] QP_RESET = {6'd20, 6'd26, 6'd32};
   localparam logic [5:0] QP_MAXIMUM = 6'd51;
 
@@ -45,7 +45,7 @@
   logic                       write_status;
   logic [STREAMS-1:0]         write_qp;
   logic [PARAMETER_BITS-1:0]  qp_write_value;
-  logic [2:0]                 interrupt_enable;        // framing errors in bits 1:0, window done in bit 2
+  logic [3:0]                 interrupt_enable;        // framing errors in bits 1:0, window done in bit 2, core reset in bit 3
   logic [1:0]                 framing_error;           // base in bit 0, enhancement in bit 1
   logic [1:0]                 framing_error_rise;
   logic                       window_done;
@@ -106,9 +106,9 @@
   // CTRL
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
-      interrupt_enable <= 3'b000;
+      interrupt_enable <= 4'b0000;
     end else if (write_ctrl) begin
-      interrupt_enable <= hwdata[2:0];
+      interrupt_enable <= hwdata[3:0];
     end
   end
 
@@ -185,7 +185,7 @@
     end
   end
 
-  assign irq = |({window_done, framing_error} & interrupt_enable);
+  assign irq = |({core_reset_seen, window_done, framing_error} & interrupt_enable);
 
   // READ DATA
   assign read_parameters = shadow_parameters[data_address[3:0]*PARAMETER_BITS +: PARAMETER_BITS];
@@ -197,7 +197,7 @@
     end else begin
       case (data_address)
         ADDRESS_ID:      hrdata = ID_VALUE;
-        ADDRESS_CTRL:    hrdata = {29'b0, interrupt_enable};
+        ADDRESS_CTRL:    hrdata = {28'b0, interrupt_enable};
         ADDRESS_APPLY:   hrdata = {31'b0, apply_pending};
         ADDRESS_STATUS:  hrdata = {27'b0, window_done, apply_pending, core_reset_seen, framing_error};
         ADDRESS_WINDOWS: hrdata = windows_snapshot;
