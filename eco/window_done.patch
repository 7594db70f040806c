Window-done interrupt (release 1.3): the changes to the frozen RTL, testbench, unit benches and
model, as a patch for 'patch -p1' in a copy of the tree (make eco-src). Made with diff -u.

--- a/rtl/src_ahb_regs.sv
+++ b/rtl/src_ahb_regs.sv
@@ -30,7 +30,7 @@
   localparam logic [9:0] ADDRESS_STATUS = 10'h003;
   localparam logic [9:0] ADDRESS_WINDOWS = 10'h004;
   localparam logic [5:0] ADDRESS_QP = 6'h01;                 // word addresses 0x10 to 0x1F
-  localparam logic [31:0] ID_VALUE = 32'h5352_0100 + ENGINES;
+  localparam logic [31:0] ID_VALUE = 32'h5352_0110 + ENGINES;   // bits 7:4: revision 1
   localparam logic [PARAMETER_BITS-1:0] QP_RESET = {6'd20, 6'd26, 6'd32};
   localparam logic [5:0] QP_MAXIMUM = 6'd51;
 
@@ -45,9 +45,12 @@
   logic                       write_status;
   logic [STREAMS-1:0]         write_qp;
   logic [PARAMETER_BITS-1:0]  qp_write_value;
-  logic [1:0]                 interrupt_enable;
+  logic [2:0]                 interrupt_enable;        // framing errors in bits 1:0, window done in bit 2
   logic [1:0]                 framing_error;           // base in bit 0, enhancement in bit 1
   logic [1:0]                 framing_error_rise;
+  logic                       window_done;
+  logic                       window_done_rise;
+  logic [15:0]                previous_windows;
   logic                       core_reset_seen;
   logic [31:0]                windows_snapshot;
   logic                       previous_valid;
@@ -103,9 +106,9 @@
   // CTRL
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
-      interrupt_enable <= 2'b00;
+      interrupt_enable <= 3'b000;
     end else if (write_ctrl) begin
-      interrupt_enable <= hwdata[1:0];
+      interrupt_enable <= hwdata[2:0];
     end
   end
 
@@ -114,6 +117,8 @@
                                  && (snapshot_data[23:16] > previous_base_errors);
   assign framing_error_rise[1] = snapshot_valid && previous_valid
                                  && (snapshot_data[31:24] > previous_enh_errors);
+  assign window_done_rise = snapshot_valid && previous_valid
+                            && (snapshot_data[15:0] != previous_windows);
 
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
@@ -140,6 +145,18 @@
     end
   end
 
+  // The windows count restarts from zero with the core, so the previous count is zero while the
+  // core is in reset. The first snapshot after hresetn only records the count (previous_valid).
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      previous_windows <= '0;
+    end else if (core_in_reset) begin
+      previous_windows <= '0;
+    end else if (snapshot_valid) begin
+      previous_windows <= snapshot_data[15:0];
+    end
+  end
+
   // STATUS
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
@@ -149,6 +166,15 @@
     end
   end
 
+  // A snapshot that sets the bit wins over a write of 1 in the same cycle.
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      window_done <= 1'b0;
+    end else begin
+      window_done <= (window_done && !(write_status && hwdata[4])) || window_done_rise;
+    end
+  end
+
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
       core_reset_seen <= 1'b0;
@@ -159,7 +185,7 @@
     end
   end
 
-  assign irq = |(framing_error & interrupt_enable);
+  assign irq = |({window_done, framing_error} & interrupt_enable);
 
   // READ DATA
   assign read_parameters = shadow_parameters[data_address[3:0]*PARAMETER_BITS +: PARAMETER_BITS];
@@ -171,9 +197,9 @@
     end else begin
       case (data_address)
         ADDRESS_ID:      hrdata = ID_VALUE;
-        ADDRESS_CTRL:    hrdata = {30'b0, interrupt_enable};
+        ADDRESS_CTRL:    hrdata = {29'b0, interrupt_enable};
         ADDRESS_APPLY:   hrdata = {31'b0, apply_pending};
-        ADDRESS_STATUS:  hrdata = {28'b0, apply_pending, core_reset_seen, framing_error};
+        ADDRESS_STATUS:  hrdata = {27'b0, window_done, apply_pending, core_reset_seen, framing_error};
         ADDRESS_WINDOWS: hrdata = windows_snapshot;
         default:         hrdata = '0;
       endcase
--- a/tb/src_tb.sv
+++ b/tb/src_tb.sv
@@ -16,7 +16,7 @@
   localparam logic [11:0] REG_WINDOWS = 12'h010;
   localparam logic [11:0] REG_QP = 12'h040;
   localparam logic [31:0] QP_RESET = 32'h0014_1A20;
-  localparam logic [31:0] ID_BASE = 32'h5352_0100;
+  localparam logic [31:0] ID_BASE = 32'h5352_0110;
 
   // CLOCKS
   real clk_period = 1.0;
@@ -523,6 +523,8 @@
   int ahb_completed = 0;
   bit ahb_check_on = 1'b0;
   bit irq_allowed = 1'b0;
+  logic [2:0] ctrl_written = '0;
+  logic [2:0] ctrl_before = '0;
   bit address_valid = 1'b0;
   bit data_valid = 1'b0;
   ahb_transfer_t address_phase = '0;
@@ -532,9 +534,17 @@
   always @(posedge hclk) begin
     if (ahb_check_on && hresetn && (!hreadyout || hresp))
       fail($sformatf("AHB slave answered hreadyout %b hresp %b", hreadyout, hresp));
-    if (ahb_check_on && !irq_allowed && irq) fail("irq high although no framing error was sent");
+    // CTRL bit 2 lets window-done raise irq. The enable last written by this master counts for
+    // one more cycle, which covers an irq output that is registered after the enable.
+    if (ahb_check_on && !irq_allowed && !ctrl_written[2] && !ctrl_before[2] && irq)
+      fail("irq high although no framing error was sent and CTRL bit 2 is clear");
+    ctrl_before = ctrl_written;
+    if (!hresetn) ctrl_written = '0;
     if (data_valid) begin
       if (!data_phase.write) ahb_results.push_back(hrdata);
+      if (hresetn && data_phase.write && data_phase.select && data_phase.ready && data_phase.trans[1] &&
+          data_phase.address[11:2] == REG_CTRL[11:2])
+        ctrl_written = data_phase.data[2:0];
       ahb_completed++;
       data_valid = 1'b0;
       -> ahb_done;
@@ -613,6 +623,21 @@
     if (wrong != "") fail($sformatf("%s: expected %h, read%s", what, value, wrong));
   endtask
 
+  task automatic expect_qp_values(input logic [31:0] values [16], input string what);
+    logic [31:0] data;
+    string wrong;
+    wrong = "";
+    @(negedge hclk);
+    ahb_results.delete();
+    for (int s = 0; s < 16; s++) ahb_push(1'b0, REG_QP + 12'(4 * s), '0);
+    ahb_wait();
+    for (int s = 0; s < 16; s++) begin
+      data = ahb_results.pop_front();
+      if (data != values[s]) wrong = {wrong, $sformatf(" QP[%0d]=%h not %h", s, data, values[s])};
+    end
+    if (wrong != "") fail($sformatf("%s: read%s", what, wrong));
+  endtask
+
   function automatic logic [31:0] clipped_qp(input logic [31:0] value);
     logic [5:0] field [3];
     field[0] = value[5:0];
@@ -873,12 +898,12 @@
 
     // AHB reset alone in mid-traffic
     fresh_core(0, "before the AHB reset");
-    ahb_write(REG_CTRL, 32'd3);
+    ahb_write(REG_CTRL, 32'd7);
     set_traffic(1, 0, 1, 0, 3, 1);
     stream_start(1'b1, 1'b0, window_count);
     wait_traffic(1, 200);
     host_reset(10);
-    expect_register(REG_CTRL, 32'h3, 32'd0, "CTRL after the AHB reset");
+    expect_register(REG_CTRL, 32'h7, 32'd0, "CTRL after the AHB reset");
     expect_register(REG_APPLY, 32'h1, 32'd0, "APPLY after the AHB reset");
     expect_all_qp(QP_RESET, "QP after the AHB reset");
     stream_wait(pass_count, "case across the AHB reset");
@@ -915,7 +940,7 @@
     for (int i = 0; i < operations; i++) begin
       case ($urandom_range(3))
         0: ahb_write(REG_QP + 12'(4 * $urandom_range(15)), $urandom());
-        1: ahb_write(REG_CTRL, 32'($urandom_range(3)));
+        1: ahb_write(REG_CTRL, 32'($urandom_range(7)));
         2: ahb_read(12'(4 * $urandom_range(31)), data);
         default: repeat ($urandom_range(20)) @(posedge hclk);
       endcase
@@ -968,7 +993,7 @@
 
       // An apply still pending at the reset may clear the core reset bit when it completes.
       if (kind == 0 && !late_apply) expect_register(REG_STATUS, 32'h4, 32'h4, "STATUS core reset bit after rst_n");
-      if (kind != 0) expect_register(REG_CTRL, 32'h3, 32'd0, "CTRL after hresetn");
+      if (kind != 0) expect_register(REG_CTRL, 32'h7, 32'd0, "CTRL after hresetn");
       apply_set(0, "new apply after a minimum-length reset");
       if (kind == 0) expect_register(REG_STATUS, 32'h4, 32'h0, "STATUS core reset bit after an apply");
       if (kind == 1) begin
@@ -1097,7 +1122,7 @@
       @(negedge hclk);
       ahb_results.delete();
       if (i == 1) ahb_push(1'b0, REG_ID, '0);
-      ahb_push(1'b1, REG_CTRL, 32'(i + 1));
+      ahb_push(1'b1, REG_CTRL, 32'(i + 5));
       ahb_push(1'b1, REG_QP + 12'(4 * (i + 3)), 32'h0021_2223 + 32'(i));
       ahb_push(1'b0, REG_CTRL, '0);
       ahb_push(1'b0, REG_QP + 12'(4 * (i + 3)), '0);
@@ -1107,10 +1132,11 @@
       ahb_wait();
       if (i == 1) begin
         data = ahb_results.pop_front();
-        if (data[31:8] != ID_BASE[31:8]) fail($sformatf("ID read in the first cycle after hresetn gives %h", data));
+        if (data != ID_BASE + 32'(case_engines))
+          fail($sformatf("ID read in the first cycle after hresetn gives %h", data));
       end
       data = ahb_results.pop_front();
-      if (data[1:0] != 2'(i + 1)) fail($sformatf("CTRL written in the first cycle after hresetn reads %h", data));
+      if (data != 32'(i + 5)) fail($sformatf("CTRL written in the first cycle after hresetn reads %h", data));
       data = ahb_results.pop_front();
       if (data != 32'h0021_2223 + 32'(i)) fail($sformatf("QP written right after hresetn reads %h", data));
     end
@@ -1311,7 +1337,7 @@
     if (irq_seen) fail("irq rose with CTRL clear");
     repeat (48) @(posedge hclk);
     expect_register(REG_WINDOWS, '1, {8'(enh_errors), 8'(base_errors), 16'(window_count)}, "WINDOWS after the case");
-    expect_register(REG_STATUS, 32'h3, 32'h3, "STATUS framing bits");
+    expect_register(REG_STATUS, '1, 32'h13, "STATUS after the framing case");
     if (irq) fail("irq high with CTRL clear");
 
     // Interrupt enables and write-one-to-clear
@@ -1334,7 +1360,7 @@
     repeat (2) @(posedge hclk);
     if (irq) fail("irq high after both error bits were cleared");
     repeat (48) @(posedge hclk);
-    expect_register(REG_STATUS, 32'h3, 32'h0, "STATUS stays clear while the counters hold");
+    expect_register(REG_STATUS, 32'h13, 32'h10, "STATUS framing bits stay clear while the counters hold");
     expect_register(REG_CTRL, 32'h3, 32'h3, "CTRL read-back");
 
     // After a core reset the counters restart, and enabled errors raise irq during traffic.
@@ -1359,6 +1385,33 @@
     ahb_write(REG_STATUS, 32'd3);
     expect_register(REG_STATUS, 32'h3, 32'h0, "STATUS after clearing both bits");
     if (irq) fail("irq high after STATUS was cleared");
+
+    // Counts of 200 with a slower AHB clock
+    // At 2.8 ns the AHB clock edges drift against the core clock's, so the spacing of the
+    // snapshots varies. Wrong last flags on further beats raise both counts to 200, which sets
+    // their two top bits.
+    hclk_period = 2.8;
+    for (int i = 0; i < base_count && base_errors < 200; i++) begin
+      if (i % WINDOW_BEATS != WINDOW_BEATS - 1 && !base_mem[i][64]) begin
+        base_mem[i][64] = 1'b1;
+        base_errors++;
+      end
+    end
+    for (int i = 0; i < enh_count && enh_errors < 200; i++) begin
+      if (i % WINDOW_BEATS != WINDOW_BEATS - 1 && !enh_mem[i][64]) begin
+        enh_mem[i][64] = 1'b1;
+        enh_errors++;
+      end
+    end
+    fresh_core(0, "framing parameters with the slower AHB clock");
+    run_case(1'b1, 1'b0, "framing case with counts of 200");
+    repeat (48) @(posedge hclk);
+    expect_register(REG_WINDOWS, '1, {8'(enh_errors), 8'(base_errors), 16'(window_count)}, "WINDOWS with counts of 200");
+    expect_register(REG_STATUS, 32'h3, 32'h3, "STATUS after the run with counts of 200");
+    ahb_write(REG_STATUS, 32'd3);
+    repeat (64) @(posedge hclk);
+    expect_register(REG_STATUS, 32'h3, 32'h0, "STATUS framing bits stay clear while counts of 200 hold");
+    if (irq) fail("irq high while counts of 200 hold");
   endtask
 
   // REGISTERS AND INITIAL CONTEXTS
@@ -1366,7 +1419,9 @@
     logic [31:0] data;
     logic [31:0] first_qp;
     logic [31:0] last_qp;
+    logic [31:0] qp_expected [16];
     int unmapped [8] = '{'h014, 'h018, 'h020, 'h03C, 'h080, 'h0C0, 'h400, 'hFFC};
+    int apply_neighbours [7] = '{'h018, 'h028, 'h088, 'h108, 'h208, 'h408, 'h808};
     watchdog_cycles = 150000;
     load_case("init", 1'b0);
     power_on();
@@ -1414,22 +1469,80 @@
     @(negedge hclk);
     ahb_push_raw({1'b1, 1'b1, 2'b11, 1'b1, 3'd0, REG_QP + 12'h017, 32'h0011_2233});
     ahb_push_raw({1'b1, 1'b1, 2'b10, 1'b0, 3'd1, REG_ID + 12'h002, 32'h0});
-    ahb_push_raw({1'b1, 1'b0, 2'b10, 1'b1, 3'd2, REG_CTRL, 32'h3});
-    ahb_push_raw({1'b0, 1'b1, 2'b10, 1'b1, 3'd2, REG_CTRL, 32'h3});
-    ahb_push_raw({1'b1, 1'b1, 2'b01, 1'b1, 3'd2, REG_CTRL, 32'h3});
-    ahb_push_raw({1'b1, 1'b1, 2'b00, 1'b1, 3'd2, REG_CTRL, 32'h3});
+    ahb_push_raw({1'b1, 1'b0, 2'b10, 1'b1, 3'd2, REG_CTRL, 32'h7});
+    ahb_push_raw({1'b0, 1'b1, 2'b10, 1'b1, 3'd2, REG_CTRL, 32'h7});
+    ahb_push_raw({1'b1, 1'b1, 2'b01, 1'b1, 3'd2, REG_CTRL, 32'h7});
+    ahb_push_raw({1'b1, 1'b1, 2'b00, 1'b1, 3'd2, REG_CTRL, 32'h7});
     ahb_results.delete();
     ahb_wait();
     data = ahb_results.pop_front();
     if (data != ID_BASE + 32'(engines)) fail($sformatf("ID read as a halfword at offset 2 gives %h", data));
     expect_register(REG_QP + 12'h014, '1, 32'h0011_2233, "QP written as a byte at offset 3");
-    expect_register(REG_CTRL, 32'h3, 32'h0, "CTRL after transfers that must not be taken");
-    ahb_write(REG_CTRL, 32'h3);
-    expect_register(REG_CTRL, 32'h3, 32'h3, "CTRL read-back");
+    expect_register(REG_CTRL, '1, 32'h0, "CTRL after transfers that must not be taken");
+    ahb_write(REG_CTRL, '1);
+    expect_register(REG_CTRL, '1, 32'h7, "CTRL written with all ones");
+    for (int value = 0; value < 8; value++) begin
+      ahb_write(REG_CTRL, 32'(value));
+      expect_register(REG_CTRL, '1, 32'(value), "CTRL read-back");
+    end
     ahb_write(REG_CTRL, 32'h1);
-    expect_register(REG_CTRL, 32'h3, 32'h1, "CTRL read-back");
+    expect_register(REG_CTRL, '1, 32'h1, "CTRL read-back");
     if (irq) fail("irq high without a framing error");
 
+    // Read data phases stretched by hready
+    // hready low in the data phase of a read is a wait state from elsewhere on the bus, and the
+    // read completes in the next cycle with hready high, so only the second sample counts.
+    @(negedge hclk);
+    ahb_results.delete();
+    ahb_push(1'b0, REG_ID, '0);
+    ahb_push_raw({1'b0, 1'b0, 2'b00, 1'b0, 3'd2, 12'h000, 32'h0});
+    ahb_push(1'b0, REG_CTRL, '0);
+    ahb_push_raw({1'b0, 1'b0, 2'b00, 1'b0, 3'd2, 12'h000, 32'h0});
+    ahb_wait();
+    void'(ahb_results.pop_front());
+    data = ahb_results.pop_front();
+    if (data != ID_BASE + 32'(engines)) fail($sformatf("ID read with a wait state gives %h", data));
+    void'(ahb_results.pop_front());
+    data = ahb_results.pop_front();
+    if (data != 32'h1) fail($sformatf("CTRL read with a wait state gives %h", data));
+
+    // QP fields around the limit
+    for (int value = 44; value < 64; value++) begin
+      data = {10'd0, 6'(value), 2'd0, 6'(value), 2'd0, 6'(value)};
+      ahb_write(REG_QP + 12'h018, data);
+      expect_register(REG_QP + 12'h018, '1, clipped_qp(data), $sformatf("QP written with fields of %0d", value));
+    end
+
+    // Each QP write leaves the other streams
+    for (int s = 0; s < 16; s++) ahb_read(REG_QP + 12'(4 * s), qp_expected[s]);
+    for (int s = 15; s >= 0; s--) begin
+      qp_expected[s] = {10'd0, 6'(20 + s), 2'd0, 6'(4 + s), 2'd0, 6'(3 * s)};
+      ahb_write(REG_QP + 12'(4 * s), qp_expected[s]);
+      expect_qp_values(qp_expected, $sformatf("QP after a write to QP %0d", s));
+    end
+
+    // APPLY written with bit 0 clear
+    for (int i = 0; i < 2; i++) begin
+      data = i == 0 ? 32'hFFFF_FFFE : 32'h0;
+      @(negedge hclk);
+      ahb_results.delete();
+      ahb_push(1'b1, REG_APPLY, data);
+      ahb_push(1'b0, REG_APPLY, '0);
+      ahb_push(1'b0, REG_STATUS, '0);
+      ahb_wait();
+      if (ahb_results[0][0]) fail($sformatf("APPLY reads pending after a write of %h", data));
+      if (ahb_results[1][3]) fail($sformatf("STATUS bit 3 set after a write of %h to APPLY", data));
+    end
+
+    // Writes elsewhere leave the QP registers
+    ahb_write(REG_CTRL, 32'h3);
+    ahb_write(REG_STATUS, 32'h0);
+    ahb_write(REG_ID, '1);
+    ahb_write(REG_WINDOWS, '1);
+    for (int i = 0; i < 8; i++) ahb_write(12'(unmapped[i]), '1);
+    expect_qp_values(qp_expected, "QP after writes to the other registers");
+    expect_register(REG_CTRL, '1, 32'h3, "CTRL after writes to the other registers");
+
     // Pending and core reset bits
     write_shadow(0);
     @(negedge hclk);
@@ -1444,6 +1557,22 @@
     if (!data[3]) fail("STATUS bit 3 does not show the pending apply");
     wait_apply_idle("apply of the init case parameters");
     expect_register(REG_STATUS, 32'hF, 32'h0, "STATUS after an apply");
+
+    // Unmapped addresses one bit away from APPLY, read while an apply is pending
+    @(negedge hclk);
+    ahb_results.delete();
+    ahb_push(1'b1, REG_APPLY, 32'd1);
+    for (int i = 0; i < 7; i++) ahb_push(1'b0, 12'(apply_neighbours[i]), '0);
+    ahb_push(1'b0, REG_APPLY, '0);
+    ahb_wait();
+    for (int i = 0; i < 7; i++) begin
+      data = ahb_results.pop_front();
+      if (data != 32'h0)
+        fail($sformatf("unmapped address 0x%03h reads %h while an apply is pending", apply_neighbours[i], data));
+    end
+    data = ahb_results.pop_front();
+    if (!data[0]) fail("APPLY no longer reads pending after the reads of the unmapped addresses");
+    wait_apply_idle("apply with reads of unmapped addresses");
     core_reset(20, 0.5, 0.5);
     repeat (40) @(posedge hclk);
     expect_register(REG_STATUS, 32'hF, 32'h4, "STATUS after a core reset");
@@ -1455,12 +1584,229 @@
     run_case(1'b1, 1'b0, "init case");
     repeat (48) @(posedge hclk);
     expect_register(REG_WINDOWS, '1, 32'(window_count), "WINDOWS after the init case");
-    expect_register(REG_STATUS, 32'h3, 32'h0, "STATUS framing bits after the init case");
+    expect_register(REG_STATUS, '1, 32'h10, "STATUS after the init case");
+    if (irq) fail("irq high with window-done set and CTRL bit 2 clear");
     fresh_core(0, "init case again");
     set_traffic(3, 1, 5, 2, 4, 4);
     run_case(1'b1, 1'b0, "init case with gaps");
   endtask
 
+  // WINDOW DONE
+  // Reads WINDOWS, STATUS and WINDOWS back to back until STATUS bit 4 reads set, and returns the
+  // count then shown. Bit 4 may read clear only while the WINDOWS read before it shows the count
+  // at the last clear, and may read set only once the WINDOWS read after it has moved on.
+  task automatic wait_window_done(input logic [15:0] count, input string what, output logic [15:0] new_count);
+    logic [31:0] windows_before;
+    logic [31:0] status;
+    logic [31:0] windows_after;
+    new_count = count;
+    for (int i = 0; i < 3000 && !data_failed; i++) begin
+      @(negedge hclk);
+      ahb_results.delete();
+      ahb_push(1'b0, REG_WINDOWS, '0);
+      ahb_push(1'b0, REG_STATUS, '0);
+      ahb_push(1'b0, REG_WINDOWS, '0);
+      ahb_wait();
+      windows_before = ahb_results.pop_front();
+      status = ahb_results.pop_front();
+      windows_after = ahb_results.pop_front();
+      if (!status[4] && windows_before[15:0] != count) begin
+        fail($sformatf("%s: STATUS bit 4 clear after WINDOWS moved from %0d to %0d", what, count,
+                       windows_before[15:0]));
+        return;
+      end
+      if (status[4]) begin
+        if (windows_after[15:0] == count) fail($sformatf("%s: STATUS bit 4 set while WINDOWS still shows %0d", what, count));
+        new_count = windows_after[15:0];
+        return;
+      end
+    end
+    if (!data_failed) fail($sformatf("%s: STATUS bit 4 never set, WINDOWS stays at %0d", what, count));
+  endtask
+
+  task automatic expect_window_irq(input bit expected, input string what);
+    repeat (2) @(posedge hclk);
+    if (irq !== expected) fail($sformatf("%s: irq %b, expected %b", what, irq, expected));
+  endtask
+
+  // Reads STATUS in every hclk cycle from before rst_n falls until 40 cycles after it rises, and
+  // fails on any read with bit 4 set.
+  task automatic core_reset_with_status_reads(input string what);
+    bit resetting;
+    int reads;
+    logic [31:0] data;
+    resetting = 1'b1;
+    reads = 0;
+    @(negedge hclk);
+    ahb_results.delete();
+    fork
+      begin
+        core_reset(20, 0.4, 0.6);
+        repeat (40) @(posedge hclk);
+        resetting = 1'b0;
+      end
+      while (resetting) begin
+        ahb_push(1'b0, REG_STATUS, '0);
+        @(negedge hclk);
+      end
+    join
+    ahb_wait();
+    while (ahb_results.size() > 0) begin
+      data = ahb_results.pop_front();
+      reads++;
+      if (data[4]) begin
+        fail($sformatf("%s: STATUS read %0d reads %h", what, reads, data));
+        return;
+      end
+    end
+    if (reads < 40) fail($sformatf("%s: only %0d STATUS reads", what, reads));
+  endtask
+
+  task automatic test_window_done();
+    logic [15:0] count;
+    logic [31:0] data;
+    bit clearing;
+    int pulses;
+    int high_run;
+    int longest_run;
+    int set_reads;
+    watchdog_cycles = 150000;
+    load_case("short", 1'b0);
+    if (window_count < 3) fail($sformatf("case short has %0d windows, 3 are needed", window_count));
+    power_on();
+    check_identity();
+    apply_set(0, "window-done parameters");
+    expect_register(REG_STATUS, 32'h13, 32'h0, "STATUS before any window");
+
+    // Set by a new count, held, irq only with CTRL bit 2
+    set_traffic(1, 0, 1, 0, 1, 0);
+    stream_start(1'b1, 1'b0, window_count);
+    wait_window_done(16'd0, "first window with CTRL clear", count);
+    expect_window_irq(1'b0, "window-done with CTRL clear");
+    stream_wait(pass_count, "window-done case");
+    repeat (48) @(posedge hclk);
+    expect_register(REG_WINDOWS, '1, 32'(window_count), "WINDOWS after the case");
+    expect_register(REG_STATUS, '1, 32'h10, "STATUS held after the case");
+    ahb_write(REG_STATUS, 32'h0);
+    expect_register(REG_STATUS, '1, 32'h10, "STATUS after writing zeros");
+    ahb_write(REG_STATUS, 32'h3);
+    expect_register(REG_STATUS, '1, 32'h10, "STATUS after clearing the framing bits");
+    ahb_write(REG_CTRL, 32'h3);
+    expect_window_irq(1'b0, "window-done with only the framing enables");
+    ahb_write(REG_CTRL, 32'h4);
+    expect_window_irq(1'b1, "window-done enabled");
+    ahb_write(REG_STATUS, 32'h10);
+    expect_register(REG_STATUS, '1, 32'h0, "STATUS after clearing bit 4");
+    expect_window_irq(1'b0, "window-done cleared");
+    repeat (48) @(posedge hclk);
+    expect_register(REG_STATUS, '1, 32'h0, "STATUS over snapshots of an unchanged count");
+    expect_window_irq(1'b0, "unchanged count");
+
+    // Set wins over a clear in the same cycle
+    // STATUS bit 4 is written 1 in every hclk cycle, so each snapshot that sets it meets a clear.
+    // irq must still pulse for each new count, for at most two samples.
+    fresh_core(0, "window-done parameters after the core reset");
+    expect_register(REG_STATUS, 32'h10, 32'h0, "STATUS bit 4 after a core reset with no traffic");
+    stream_start(1'b1, 1'b0, window_count);
+    clearing = 1'b1;
+    pulses = 0;
+    high_run = 0;
+    longest_run = 0;
+    fork
+      begin
+        stream_wait(pass_count, "window-done case under clears");
+        repeat (48) @(posedge hclk);
+        clearing = 1'b0;
+      end
+      while (clearing) begin
+        @(negedge hclk);
+        ahb_push(1'b1, REG_STATUS, 32'h10);
+      end
+      while (clearing) begin
+        @(posedge hclk);
+        if (irq) begin
+          if (high_run == 0) pulses++;
+          high_run++;
+          if (high_run > longest_run) longest_run = high_run;
+        end else begin
+          high_run = 0;
+        end
+      end
+    join
+    ahb_wait();
+    $display("window-done under clears: %0d irq pulses, longest %0d hclk cycles", pulses, longest_run);
+    if (pulses == 0) fail("irq never pulsed while STATUS bit 4 was cleared in every cycle");
+    if (pulses > window_count) fail($sformatf("%0d irq pulses for %0d windows", pulses, window_count));
+    if (longest_run > 2) fail($sformatf("irq high for %0d cycles while STATUS bit 4 was cleared in every cycle", longest_run));
+    expect_register(REG_WINDOWS, 32'hFFFF, 32'(window_count), "WINDOWS after the case under clears");
+    expect_register(REG_STATUS, 32'h10, 32'h0, "STATUS bit 4 after the clears");
+
+    // Core reset alone in mid-traffic
+    // The reset follows the second window at once, well before the third can complete.
+    fresh_core(0, "window-done parameters before the mid-traffic core reset");
+    stream_start(1'b1, 1'b0, window_count);
+    wait_window_done(16'd0, "first window before the core reset", count);
+    ahb_write(REG_STATUS, 32'h10);
+    wait_window_done(count, "second window before the core reset", count);
+    ahb_write(REG_STATUS, 32'h10);
+    core_reset_with_status_reads("core reset after two windows");
+    check_counts("core reset after two windows");
+    expect_register(REG_WINDOWS, '1, 32'h0, "WINDOWS after the core reset");
+    expect_register(REG_STATUS, '1, 32'h4, "STATUS after the core reset");
+    expect_window_irq(1'b0, "after the core reset");
+    apply_set(0, "window-done parameters after the mid-traffic core reset");
+    stream_start(1'b1, 1'b0, window_count);
+    wait_window_done(16'd0, "first window after the core reset", count);
+    expect_window_irq(1'b1, "first window after the core reset");
+    stream_wait(pass_count, "case after the core reset");
+
+    // AHB reset alone in mid-traffic
+    // The first snapshot after hresetn shows a count other than the reset value and must set
+    // nothing. CTRL is read, written and read back from the first cycle after the release.
+    fresh_core(0, "window-done parameters before the AHB reset");
+    ahb_write(REG_STATUS, 32'h10);
+    ahb_write(REG_CTRL, 32'h4);
+    stream_start(1'b1, 1'b0, window_count);
+    wait_window_done(16'd0, "first window before the AHB reset", count);
+    expect_window_irq(1'b1, "window-done before the AHB reset");
+    @(posedge hclk);
+    hresetn <= 1'b0;
+    repeat (9) @(posedge hclk);
+    @(negedge hclk);
+    ahb_results.delete();
+    ahb_push(1'b0, REG_CTRL, '0);
+    ahb_push(1'b0, REG_STATUS, '0);
+    ahb_push(1'b1, REG_CTRL, 32'h4);
+    ahb_push(1'b0, REG_CTRL, '0);
+    for (int i = 0; i < 40; i++) ahb_push(1'b0, REG_STATUS, '0);
+    ahb_push(1'b0, REG_WINDOWS, '0);
+    @(posedge hclk);
+    hresetn <= 1'b1;
+    ahb_wait();
+    data = ahb_results.pop_front();
+    if (data != 32'h0) fail($sformatf("CTRL in the first cycle after hresetn reads %h", data));
+    data = ahb_results.pop_front();
+    if (data != 32'h0) fail($sformatf("STATUS in the second cycle after hresetn reads %h", data));
+    data = ahb_results.pop_front();
+    if (data != 32'h4) fail($sformatf("CTRL written right after hresetn reads %h", data));
+    set_reads = 0;
+    for (int i = 0; i < 40; i++) begin
+      data = ahb_results.pop_front();
+      if (data[4]) set_reads++;
+    end
+    if (set_reads > 0) fail($sformatf("STATUS bit 4 set in %0d of 40 reads after hresetn", set_reads));
+    data = ahb_results.pop_front();
+    if (data[15:0] != count) fail($sformatf("WINDOWS after hresetn reads %h, expected count %0d", data, count));
+    expect_window_irq(1'b0, "after the AHB reset");
+    wait_window_done(count, "next window after the AHB reset", count);
+    expect_window_irq(1'b1, "next window after the AHB reset");
+    stream_wait(pass_count, "case across the AHB reset");
+    repeat (48) @(posedge hclk);
+    expect_register(REG_WINDOWS, 32'hFFFF, 32'(window_count), "WINDOWS after the case across the AHB reset");
+    ahb_write(REG_STATUS, 32'h10);
+    expect_window_irq(1'b0, "window-done cleared at the end");
+  endtask
+
   // MAIN
   initial begin
     int seed;
@@ -1483,6 +1829,7 @@
       "apply_boundary": test_apply_boundary();
       "framing": test_framing();
       "registers": test_registers();
+      "window_done": test_window_done();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     repeat (10) @(posedge clk);
--- a/tests/unit/run_cfg.sh
+++ b/tests/unit/run_cfg.sh
@@ -6,7 +6,7 @@
 BUILD_DIR=${BUILD_DIR:-$ROOT/build/cfg_unit}
 CELL=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
 SEED=${SEED:-1}
-TESTS=${*:-"tb_cells tb_ahb_regs tb_apply tb_status tb_reset"}
+TESTS=${*:-"tb_cells tb_ahb_regs tb_apply tb_status tb_reset tb_window_wrap"}
 
 mkdir -p "$BUILD_DIR"
 status=0
--- a/tests/unit/tb_ahb_regs.sv
+++ b/tests/unit/tb_ahb_regs.sv
@@ -54,7 +54,7 @@
     expect_read(ADDRESS_QP + 12'h014, 32'h0033_3333, "QP[5] after the first write");
 
     hreset_pulse(8);
-    expect_read(ADDRESS_ID, 32'h5352_0100 + ENGINES, "ID in the first cycle");
+    expect_read(ADDRESS_ID, 32'h5352_0110 + ENGINES, "ID in the first cycle");
 
     hreset_pulse(8);
     queue_transfer(ADDRESS_CTRL, 1'b1, 32'h2);
@@ -65,7 +65,7 @@
     // RESET VALUES
     hreset_pulse(8);
     wait_hclk(2);
-    expect_read(ADDRESS_ID, 32'h5352_0100 + ENGINES, "ID");
+    expect_read(ADDRESS_ID, 32'h5352_0110 + ENGINES, "ID");
     expect_read(ADDRESS_CTRL, 32'h0, "CTRL");
     expect_read(ADDRESS_APPLY, 32'h0, "APPLY");
     expect_read(ADDRESS_STATUS, 32'h0, "STATUS");
@@ -106,7 +106,7 @@
     ahb_run();
     values[2] = 32'h0001_0203;
     check(queue_result[1] === 32'h0001_0203, "QP[2] read right after its write");
-    check(queue_result[3] === 32'h3, "CTRL keeps bits 1:0 only");
+    check(queue_result[3] === 32'h7, "CTRL keeps bits 2:0 only");
 
     // SIZE AND LOW ADDRESS BITS IGNORED
     hsize = 3'b000;
@@ -134,7 +134,7 @@
     for (int stream = 0; stream < STREAMS; stream++) begin
       expect_read(ADDRESS_QP + 12'(4 * stream), limited(values[stream]), "QP after unmapped writes");
     end
-    expect_read(ADDRESS_CTRL, 32'h3, "CTRL after unmapped writes");
+    expect_read(ADDRESS_CTRL, 32'h7, "CTRL after unmapped writes");
 
     // TRANSFERS THAT ARE NOT TAKEN
     hsel = 1'b0;
@@ -152,7 +152,7 @@
     hready = 1'b1;
     ahb_idle();
     next_edge();
-    expect_read(ADDRESS_CTRL, 32'h3, "CTRL after ignored transfers");
+    expect_read(ADDRESS_CTRL, 32'h7, "CTRL after ignored transfers");
 
     // APPLY
     requests_before = apply_request_count;
--- a/tests/unit/tb_status.sv
+++ b/tests/unit/tb_status.sv
@@ -59,10 +59,10 @@
     end
   end
 
-  task automatic expect_status(input logic [3:0] expected, input logic expected_irq, input string name);
+  task automatic expect_status(input logic [4:0] expected, input logic expected_irq, input string name);
     logic [31:0] status;
     ahb_read(ADDRESS_STATUS, status);
-    check(status === {28'b0, expected}, $sformatf("%s: STATUS %h, expected %h", name, status, expected));
+    check(status === {27'b0, expected}, $sformatf("%s: STATUS %h, expected %h", name, status, expected));
     check(irq === expected_irq, $sformatf("%s: irq %b", name, irq));
   endtask
 
@@ -96,7 +96,8 @@
     check(snapshot_gap_maximum < 16, $sformatf("snapshot gap of %0d hclk cycles", snapshot_gap_maximum));
     $display("snapshot gap at most %0d hclk cycles", snapshot_gap_maximum);
     wait_hclk(40);
-    ahb_write(ADDRESS_STATUS, 32'h3);
+    expect_status(5'b10011, 1'b0, "window-done and errors from changing counters");
+    ahb_write(ADDRESS_STATUS, 32'h13);
     wait_hclk(40);
     expect_status(4'b0000, 1'b0, "errors cleared with steady counters");
 
--- /dev/null
+++ b/tests/unit/tb_window_wrap.sv
@@ -0,0 +1,186 @@
+// Window-done bit across the wrap of the windows count, and across both resets.
+module tb_window_wrap;
+
+  `include "cfg_bench.svh"
+
+  int          snapshot_count = 0;
+  int          hclk_cycle = 0;
+  int          set_cycle = -1;
+  int          clear_cycle = -1;
+  logic        status_write_phase = 1'b0;
+  logic        windows_seen = 1'b0;
+  logic [15:0] last_windows = '0;
+  logic [31:0] data;
+
+  always @(posedge hclk) begin
+    if (hresetn && snapshot_valid) snapshot_count++;
+  end
+
+  // SET AND CLEAR MONITOR
+  always @(posedge hclk) begin
+    hclk_cycle++;
+    if (status_write_phase && hwdata[4]) clear_cycle = hclk_cycle;
+    status_write_phase = hresetn && hsel && htrans[1] && hwrite && hready && haddr == ADDRESS_STATUS;
+    if (!hresetn) begin
+      windows_seen = 1'b0;
+    end else if (snapshot_valid) begin
+      if (windows_seen && snapshot_data[15:0] !== last_windows) set_cycle = hclk_cycle;
+      windows_seen = 1'b1;
+      last_windows = snapshot_data[15:0];
+    end
+  end
+
+  task automatic wait_snapshots(input int count);
+    int target;
+    target = snapshot_count + count;
+    for (int cycle = 0; cycle < 40 * count && snapshot_count < target; cycle++) next_edge();
+    check(snapshot_count >= target, $sformatf("fewer than %0d snapshots in %0d hclk cycles", count, 40 * count));
+    wait_hclk(2);
+  endtask
+
+  task automatic expect_status(input logic [4:0] expected, input logic expected_irq, input string name);
+    logic [31:0] status;
+    ahb_read(ADDRESS_STATUS, status);
+    check(status === {27'b0, expected}, $sformatf("%s: STATUS %h, expected %h", name, status, expected));
+    check(irq === expected_irq, $sformatf("%s: irq %b, expected %b", name, irq, expected_irq));
+  endtask
+
+  // A new count sets bit 4 once, the clear holds over repeats of the same count.
+  task automatic show_count(input logic [15:0] count, input string name);
+    status_windows = count;
+    wait_snapshots(2);
+    expect_status(5'b10000, 1'b1, $sformatf("%s %h", name, count));
+    wait_snapshots(3);
+    expect_status(5'b10000, 1'b1, $sformatf("%s %h repeated", name, count));
+    ahb_write(ADDRESS_STATUS, 32'h10);
+    expect_status(5'b00000, 1'b0, $sformatf("%s %h cleared", name, count));
+    wait_snapshots(3);
+    expect_status(5'b00000, 1'b0, $sformatf("%s %h repeated after the clear", name, count));
+    ahb_read(ADDRESS_WINDOWS, data);
+    check(data === {16'b0, count}, $sformatf("%s: WINDOWS %h, expected %h", name, data, count));
+  endtask
+
+  // Writes to STATUS go back to back so that the one with bit 4 can land in any cycle. The
+  // first stage of the acknowledgement synchronizer gives two cycles of notice of a snapshot,
+  // enough for a clear in the cycle before it.
+  task automatic clear_around_snapshot(input logic [15:0] count, input int offset, input logic expected,
+                                       input string name);
+    int notice_cycle;
+    wait_snapshots(2);
+    ahb_write(ADDRESS_STATUS, 32'h10);
+    expect_status(5'b00000, 1'b0, $sformatf("%s: before count %h", name, count));
+    status_windows = count;
+    hwdata = '0;
+    ahb_address(ADDRESS_STATUS, 1'b1);
+    next_edge();
+    for (int cycle = 0; cycle < 200; cycle++) begin
+      if (u_cdc.u_snapshot_ack_sync.stage_1 === 1'b1 && u_cdc.snapshot_ack_seen === 1'b0
+          && snapshot_data[15:0] === count) break;
+      next_edge();
+    end
+    notice_cycle = hclk_cycle;
+    repeat (offset + 1) next_edge();
+    hwdata = 32'h10;
+    next_edge();
+    hwdata = '0;
+    ahb_idle();
+    repeat (1 - offset) next_edge();
+    check(set_cycle == notice_cycle + 2,
+          $sformatf("%s: snapshot of count %h at cycle %0d, expected %0d", name, count, set_cycle, notice_cycle + 2));
+    check(clear_cycle == set_cycle + offset,
+          $sformatf("%s: clear at cycle %0d, snapshot at cycle %0d", name, clear_cycle, set_cycle));
+    expect_status({expected, 4'b0}, expected, name);
+  endtask
+
+  // The core clears its count while in reset, as the real counter does.
+  task automatic core_reset(input logic [15:0] count);
+    status_windows = count;
+    wait_snapshots(2);
+    ahb_write(ADDRESS_STATUS, 32'h10);
+    expect_status(5'b00000, 1'b0, $sformatf("count %h before the core reset", count));
+    #($urandom_range(0, 999));
+    rst_n = 1'b0;
+    @(negedge rst_sync_n);
+    status_windows = '0;
+    #(16000);
+    rst_n = 1'b1;
+    wait_hclk(4);
+    wait_snapshots(3);
+    expect_status(5'b00100, 1'b0, $sformatf("count %h back to 0 by the core reset", count));
+    ahb_read(ADDRESS_WINDOWS, data);
+    check(data === 32'h0, $sformatf("WINDOWS after the core reset from %h: %h", count, data));
+    ahb_write(ADDRESS_APPLY, 32'h1);
+    wait_not_pending(40);
+    expect_status(5'b00000, 1'b0, "apply after the core reset");
+  endtask
+
+  initial begin
+    #(200us);
+    $fatal(1, "watchdog");
+  end
+
+  initial begin
+    power_up();
+    wait_hclk(40);
+    expect_status(5'b00000, 1'b0, "after power up");
+    ahb_write(ADDRESS_CTRL, 32'h4);
+
+    // WRAP OF THE COUNT
+    show_count(16'hFFFE, "count");
+    show_count(16'hFFFF, "count");
+    show_count(16'h0000, "wrapped count");
+    show_count(16'h0001, "count after the wrap");
+
+    // ENABLES AND CLEARS
+    status_windows = 16'h0002;
+    ahb_write(ADDRESS_CTRL, 32'h3);
+    wait_snapshots(2);
+    expect_status(5'b10000, 1'b0, "framing enables only");
+    ahb_write(ADDRESS_CTRL, 32'h0);
+    expect_status(5'b10000, 1'b0, "enables clear");
+    ahb_write(ADDRESS_CTRL, 32'h4);
+    expect_status(5'b10000, 1'b1, "window-done enabled");
+    ahb_write(ADDRESS_STATUS, 32'h0);
+    expect_status(5'b10000, 1'b1, "write of 0 to STATUS");
+    ahb_write(ADDRESS_STATUS, 32'hFFFF_FFEF);
+    expect_status(5'b10000, 1'b1, "write of 1 to every bit but 4");
+    ahb_write(ADDRESS_STATUS, 32'h10);
+    expect_status(5'b00000, 1'b0, "bit 4 cleared");
+
+    // SET AGAINST CLEAR
+    clear_around_snapshot(16'h0100, -1, 1'b1, "clear in the cycle before the snapshot");
+    clear_around_snapshot(16'h0101, 0, 1'b1, "clear in the cycle of the snapshot");
+    clear_around_snapshot(16'h0102, 1, 1'b0, "clear in the cycle after the snapshot");
+
+    // CORE RESET
+    core_reset(16'h0005);
+    status_windows = 16'h0001;
+    wait_snapshots(2);
+    expect_status(5'b10000, 1'b1, "first window after the core reset");
+    core_reset(16'hFFFF);
+    show_count(16'h0001, "first window after the core reset");
+
+    // HRESETN ALONE
+    // The first snapshot after the release only records the count, so neither a count other
+    // than the reset value nor the one before the reset sets the bit.
+    status_windows = 16'hFFFF;
+    wait_snapshots(2);
+    expect_status(5'b10000, 1'b1, "count before hresetn");
+    status_windows = 16'h1234;
+    hresetn = 1'b0;
+    wait_hclk(8);
+    hresetn = 1'b1;
+    expect_status(5'b00000, 1'b0, "first cycle after hresetn");
+    ahb_read(ADDRESS_CTRL, data);
+    check(data === 32'h0, $sformatf("CTRL after hresetn %h", data));
+    ahb_write(ADDRESS_CTRL, 32'h4);
+    wait_snapshots(3);
+    expect_status(5'b00000, 1'b0, "snapshots after hresetn");
+    ahb_read(ADDRESS_WINDOWS, data);
+    check(data === 32'h0000_1234, $sformatf("WINDOWS after hresetn %h", data));
+    show_count(16'h1235, "first window after hresetn");
+
+    finish_test("tb_window_wrap");
+  end
+
+endmodule
