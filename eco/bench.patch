--- a/tb/src_tb.sv
+++ b/tb/src_tb.sv
@@ -16,7 +16,7 @@
   localparam logic [11:0] REG_WINDOWS = 12'h010;
   localparam logic [11:0] REG_QP = 12'h040;
   localparam logic [31:0] QP_RESET = 32'h0014_1A20;
-  localparam logic [31:0] ID_BASE = 32'h5352_0110;
+  localparam logic [31:0] ID_BASE = 32'h5352_0120;
 
   // CLOCKS
   real clk_period = 1.0;
@@ -519,12 +519,13 @@
 
   ahb_transfer_t ahb_queue [$];
   logic [31:0] ahb_results [$];
+  logic [32:0] ahb_trace [$];                 // irq and hrdata of every data phase
   int ahb_issued = 0;
   int ahb_completed = 0;
   bit ahb_check_on = 1'b0;
   bit irq_allowed = 1'b0;
-  logic [2:0] ctrl_written = '0;
-  logic [2:0] ctrl_before = '0;
+  logic [3:0] ctrl_written = '0;
+  logic [3:0] ctrl_before = '0;
   bit address_valid = 1'b0;
   bit data_valid = 1'b0;
   ahb_transfer_t address_phase = '0;
@@ -534,17 +535,19 @@
   always @(posedge hclk) begin
     if (ahb_check_on && hresetn && (!hreadyout || hresp))
       fail($sformatf("AHB slave answered hreadyout %b hresp %b", hreadyout, hresp));
-    // CTRL bit 2 lets window-done raise irq. The enable last written by this master counts for
-    // one more cycle, which covers an irq output that is registered after the enable.
-    if (ahb_check_on && !irq_allowed && !ctrl_written[2] && !ctrl_before[2] && irq)
-      fail("irq high although no framing error was sent and CTRL bit 2 is clear");
+    // CTRL bit 2 lets window-done raise irq, and bit 3 the core reset bit. The enable last written
+    // by this master counts for one more cycle, which covers an irq output that is registered
+    // after the enable.
+    if (ahb_check_on && !irq_allowed && ctrl_written[3:2] == 2'b00 && ctrl_before[3:2] == 2'b00 && irq)
+      fail("irq high although no framing error was sent and CTRL bits 2 and 3 are clear");
     ctrl_before = ctrl_written;
     if (!hresetn) ctrl_written = '0;
     if (data_valid) begin
       if (!data_phase.write) ahb_results.push_back(hrdata);
+      ahb_trace.push_back({irq, hrdata});
       if (hresetn && data_phase.write && data_phase.select && data_phase.ready && data_phase.trans[1] &&
           data_phase.address[11:2] == REG_CTRL[11:2])
-        ctrl_written = data_phase.data[2:0];
+        ctrl_written = data_phase.data[3:0];
       ahb_completed++;
       data_valid = 1'b0;
       -> ahb_done;
@@ -898,12 +901,12 @@
 
     // AHB reset alone in mid-traffic
     fresh_core(0, "before the AHB reset");
-    ahb_write(REG_CTRL, 32'd7);
+    ahb_write(REG_CTRL, 32'hF);
     set_traffic(1, 0, 1, 0, 3, 1);
     stream_start(1'b1, 1'b0, window_count);
     wait_traffic(1, 200);
     host_reset(10);
-    expect_register(REG_CTRL, 32'h7, 32'd0, "CTRL after the AHB reset");
+    expect_register(REG_CTRL, 32'hF, 32'd0, "CTRL after the AHB reset");
     expect_register(REG_APPLY, 32'h1, 32'd0, "APPLY after the AHB reset");
     expect_all_qp(QP_RESET, "QP after the AHB reset");
     stream_wait(pass_count, "case across the AHB reset");
@@ -940,7 +943,7 @@
     for (int i = 0; i < operations; i++) begin
       case ($urandom_range(3))
         0: ahb_write(REG_QP + 12'(4 * $urandom_range(15)), $urandom());
-        1: ahb_write(REG_CTRL, 32'($urandom_range(7)));
+        1: ahb_write(REG_CTRL, 32'($urandom_range(15)));
         2: ahb_read(12'(4 * $urandom_range(31)), data);
         default: repeat ($urandom_range(20)) @(posedge hclk);
       endcase
@@ -993,7 +996,7 @@
 
       // An apply still pending at the reset may clear the core reset bit when it completes.
       if (kind == 0 && !late_apply) expect_register(REG_STATUS, 32'h4, 32'h4, "STATUS core reset bit after rst_n");
-      if (kind != 0) expect_register(REG_CTRL, 32'h7, 32'd0, "CTRL after hresetn");
+      if (kind != 0) expect_register(REG_CTRL, 32'hF, 32'd0, "CTRL after hresetn");
       apply_set(0, "new apply after a minimum-length reset");
       if (kind == 0) expect_register(REG_STATUS, 32'h4, 32'h0, "STATUS core reset bit after an apply");
       if (kind == 1) begin
@@ -1480,8 +1483,8 @@
     expect_register(REG_QP + 12'h014, '1, 32'h0011_2233, "QP written as a byte at offset 3");
     expect_register(REG_CTRL, '1, 32'h0, "CTRL after transfers that must not be taken");
     ahb_write(REG_CTRL, '1);
-    expect_register(REG_CTRL, '1, 32'h7, "CTRL written with all ones");
-    for (int value = 0; value < 8; value++) begin
+    expect_register(REG_CTRL, '1, 32'hF, "CTRL written with all ones");
+    for (int value = 0; value < 16; value++) begin
       ahb_write(REG_CTRL, 32'(value));
       expect_register(REG_CTRL, '1, 32'(value), "CTRL read-back");
     end
@@ -1807,16 +1810,364 @@
     expect_window_irq(1'b0, "window-done cleared at the end");
   endtask
 
-  // MAIN
-  initial begin
-    int seed;
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("case_dir=%s", case_dir));
-    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
-    for (int set = 0; set < 2; set++) begin
-      candidate_allowed[set] = 1'b0;
-      candidate_alive[set] = 1'b0;
+  // CORE RESET INTERRUPT
+  // Transfers of a timeline run back to back from an hclk edge of the same phase against clk,
+  // so a core reset started a given number of clk edges after that edge reaches the AHB slave
+  // in the same cycle of the timeline every time. ahb_trace then holds, for each transfer, irq
+  // and hrdata of its data phase.
+  function automatic ahb_transfer_t transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
+    return {1'b1, 1'b1, 2'b10, write, 3'd2, address, data};
+  endfunction
+
+  task automatic status_reads(input int count, ref ahb_transfer_t line [$]);
+    for (int i = 0; i < count; i++) line.push_back(transfer(1'b0, REG_STATUS, '0));
+  endtask
+
+  task automatic run_timeline(input ahb_transfer_t line [$], input int reset_delay, input int reset_length);
+    @(posedge hclk);
+    if (hcycle % 2 == 1) @(posedge hclk);
+    fork
+      begin
+        @(negedge hclk);
+        ahb_results.delete();
+        ahb_trace.delete();
+        foreach (line[i]) ahb_push_raw(line[i]);
+        ahb_wait();
+      end
+      if (reset_delay >= 0) begin
+        repeat (reset_delay) @(posedge clk);
+        core_reset(reset_length, 0.35, 0.5);
+      end
+    join
+  endtask
+
+  function automatic int first_status(input int bit_index, input bit value, input int from);
+    for (int i = from; i < ahb_trace.size(); i++) if (ahb_trace[i][bit_index] == value) return i;
+    return -1;
+  endfunction
+
+  // Clears STATUS bit 2 once the core is out of reset, and leaves CTRL at the given value.
+  task automatic clear_core_reset_bit(input logic [31:0] ctrl, input string what);
+    repeat (24) @(posedge hclk);
+    ahb_write(REG_CTRL, 32'h0);
+    ahb_write(REG_APPLY, 32'd1);
+    wait_apply_idle(what);
+    expect_register(REG_STATUS, 32'h1F, 32'h0, what);
+    ahb_write(REG_CTRL, ctrl);
+  endtask
+
+  // Writes APPLY and reads STATUS in every following cycle. With CTRL bit 3 as the only enable of
+  // a set bit, STATUS bit 2 and irq must stay high until the read in which the pending bit clears,
+  // and be low from there on.
+  task automatic apply_with_status_reads(input string what);
+    ahb_transfer_t line [$];
+    int done;
+    string wrong;
+    line.push_back(transfer(1'b1, REG_APPLY, 32'd1));
+    status_reads(48, line);
+    @(negedge hclk);
+    ahb_trace.delete();
+    foreach (line[i]) ahb_push_raw(line[i]);
+    ahb_wait();
+    done = first_status(3, 1'b0, 1);
+    if (done < 2) begin
+      fail($sformatf("%s: apply pending for %0d STATUS reads", what, done < 0 ? 48 : done - 1));
+      return;
+    end
+    wrong = "";
+    for (int i = 1; i < ahb_trace.size(); i++) begin
+      if (ahb_trace[i][2] != (i < done) || ahb_trace[i][32] !== (i < done))
+        wrong = {wrong, $sformatf(" %0d:%h/%b", i, ahb_trace[i][31:0], ahb_trace[i][32])};
+    end
+    if (wrong != "")
+      fail($sformatf("%s: pending bit clears at read %0d, STATUS/irq off at reads%s", what, done, wrong));
+  endtask
+
+  // irq from the fall of rst_n to a number of hclk cycles after the reset: the hclk edge after
+  // the fall at which it rose (0 for never), and whether it fell again.
+  int irq_rise_edge = 0;
+  bit irq_fell = 1'b0;
+
+  task automatic core_reset_with_irq_watch(input int length, input int after);
+    bit watching;
+    int edges;
+    watching = 1'b1;
+    edges = 0;
+    irq_rise_edge = 0;
+    irq_fell = 1'b0;
+    fork
+      begin
+        core_reset(length, 0.45, 0.3);
+        repeat (after) @(posedge hclk);
+        watching = 1'b0;
+      end
+      begin
+        @(negedge rst_n);
+        while (watching) begin
+          @(negedge hclk);
+          edges++;
+          if (irq && irq_rise_edge == 0) irq_rise_edge = edges;
+          if (!irq && irq_rise_edge != 0) irq_fell = 1'b1;
+        end
+      end
+    join
+  endtask
+
+  task automatic test_core_reset_irq();
+    logic [31:0] data;
+    ahb_transfer_t line [$];
+    string wrong;
+    int reset_index;
+    int apply_index;
+    int set_index;
+    int done_index;
+    int outcomes [3];
+    logic [31:0] last;
+    watchdog_cycles = cycle + 200000;
+    load_case("short", 1'b0);
+    power_on();
+
+    // Identity and CTRL bit 3
+    check_identity();
+    ahb_read(REG_ID, data);
+    if (data[7:4] != 4'd2) fail($sformatf("ID reads revision %0d, expected 2", data[7:4]));
+    apply_set(0, "parameters for the interrupt run");
+    expect_register(REG_STATUS, 32'h1F, 32'h0, "STATUS after the first apply");
+    wrong = "";
+    for (int value = 0; value < 20; value++) begin
+      logic [31:0] written;
+      written = value < 16 ? 32'(value) : value == 16 ? 32'hFFFF_FFFF : value == 17 ? 32'hFFFF_FFF8 :
+                value == 18 ? 32'hFFFF_FFF7 : 32'h0000_0008;
+      ahb_write(REG_CTRL, written);
+      ahb_read(REG_CTRL, data);
+      if (data != (written & 32'hF)) wrong = {wrong, $sformatf(" %h:%h", written, data)};
+      if (irq) wrong = {wrong, $sformatf(" %h:irq", written)};
+    end
+    if (wrong != "") fail($sformatf("CTRL read-back with STATUS clear (written:read)%s", wrong));
+    ahb_write(REG_CTRL, 32'hF);
+    expect_register(REG_CTRL, '1, 32'hF, "CTRL before the AHB reset");
+    host_reset(8);
+    expect_register(REG_CTRL, '1, 32'h0, "CTRL after an AHB reset from 0xF");
+
+    // Core reset in mid-traffic with CTRL bit 3 clear
+    ahb_write(REG_CTRL, 32'h3);
+    set_traffic(1, 0, 1, 0, 3, 1);
+    stream_start(1'b1, 1'b0, window_count);
+    wait_traffic(1, enh_count / 3);
+    core_reset_with_irq_watch(20, 24);
+    if (irq_rise_edge != 0)
+      fail($sformatf("irq rose %0d hclk edges after rst_n fell, with CTRL bit 3 clear", irq_rise_edge));
+    expect_register(REG_STATUS, 32'hF, 32'h4, "STATUS after a core reset with CTRL bit 3 clear");
+
+    // Enabled afterwards, masked and enabled again, then cleared by the apply alone
+    ahb_write(REG_CTRL, 32'hB);
+    if (!irq) fail("irq low after CTRL bit 3 was set with STATUS bit 2 set");
+    @(negedge hclk);
+    ahb_trace.delete();
+    ahb_push(1'b0, REG_STATUS, '0);
+    ahb_push(1'b1, REG_CTRL, 32'h3);
+    ahb_push(1'b0, REG_STATUS, '0);
+    ahb_push(1'b1, REG_CTRL, 32'hB);
+    ahb_push(1'b0, REG_STATUS, '0);
+    ahb_push(1'b1, REG_STATUS, 32'hFFFF_FFFF);
+    ahb_push(1'b0, REG_STATUS, '0);
+    ahb_wait();
+    if (ahb_trace[0][32] !== 1'b1 || ahb_trace[2][32] !== 1'b0 || ahb_trace[4][32] !== 1'b1 ||
+        ahb_trace[6][32] !== 1'b1)
+      fail($sformatf("irq %b %b %b %b around CTRL bit 3 cleared, set, and a STATUS write of ones", ahb_trace[0][32],
+                     ahb_trace[2][32], ahb_trace[4][32], ahb_trace[6][32]));
+    if (ahb_trace[2][3:0] != 4'h4 || ahb_trace[4][3:0] != 4'h4 || ahb_trace[6][3:0] != 4'h4)
+      fail($sformatf("STATUS reads %h %h %h while CTRL bit 3 changes and after a write of ones", ahb_trace[2][31:0],
+                     ahb_trace[4][31:0], ahb_trace[6][31:0]));
+    write_shadow(0);
+    apply_with_status_reads("apply after a core reset, CTRL 0xB");
+    ahb_write(REG_STATUS, 32'h10);
+    if (irq) fail("irq high after the apply with CTRL 0xB");
+
+    // Core reset in mid-traffic with CTRL bit 3 set
+    // The core reset is asserted two or three clk edges after rst_n falls, and STATUS bit 2 is
+    // set on the third hclk edge after that, so irq rises three to five hclk edges after the fall.
+    ahb_write(REG_CTRL, 32'h8);
+    stream_start(1'b1, 1'b0, window_count);
+    wait_traffic(2, word_count[0] / 2);
+    if (irq) fail("irq high in traffic before the core reset");
+    core_reset_with_irq_watch(24, 30);
+    $display("irq rose %0d hclk edges after rst_n fell", irq_rise_edge);
+    if (irq_rise_edge < 3 || irq_rise_edge > 5)
+      fail($sformatf("irq rose %0d hclk edges after rst_n fell (0 for never), expected 3 to 5", irq_rise_edge));
+    if (irq_fell) fail("irq fell during or after the core reset before any apply");
+    expect_register(REG_STATUS, 32'hF, 32'h4, "STATUS after a core reset with CTRL bit 3 set");
+    apply_with_status_reads("apply after a core reset, CTRL 0x8");
+    set_traffic(1, 0, 1, 0, 2, 1);
+    fork
+      run_case(1'b1, 1'b0, "case after the core reset with CTRL bit 3 set");
+      while (check_pass < pass_count && !data_failed) begin
+        @(posedge hclk);
+        if (irq) begin
+          fail("irq high in traffic after the apply");
+          break;
+        end
+      end
+    join
+    ahb_write(REG_STATUS, 32'h10);
+
+    // CTRL or STATUS written in the cycle in which STATUS bit 2 sets
+    // The reset index is the first transfer of the timeline whose data phase shows bit 2, so a
+    // write at the index before it takes effect on the edge that sets the bit.
+    line = {};
+    status_reads(24, line);
+    ahb_write(REG_CTRL, 32'h0);
+    run_timeline(line, 6, 20);
+    reset_index = first_status(2, 1'b1, 0);
+    wrong = "";
+    foreach (ahb_trace[i]) begin
+      if (ahb_trace[i][31:0] != (reset_index >= 0 && i >= reset_index ? 32'h4 : 32'h0) || ahb_trace[i][32] !== 1'b0)
+        wrong = {wrong, $sformatf(" %0d:%h/%b", i, ahb_trace[i][31:0], ahb_trace[i][32])};
+    end
+    if (reset_index < 3 || reset_index > 20 || wrong != "") begin
+      fail($sformatf("core reset timeline: bit 2 first at read %0d, reads off:%s", reset_index, wrong));
+      return;
+    end
+    clear_core_reset_bit(32'h0, "apply after the reset timeline");
+    for (int variant = 0; variant < 8; variant++) begin
+      logic [11:0] address;
+      logic [31:0] ctrl_previous;
+      logic [31:0] value;
+      int at;
+      bit set;
+      bit enable;
+      address = variant < 6 ? REG_CTRL : REG_STATUS;
+      ctrl_previous = variant % 2 == 0 && variant < 6 ? 32'h0 : 32'h8;
+      value = variant >= 6 ? 32'hFFFF_FFFF : variant % 2 == 0 ? 32'hFFFF_FFF8 : 32'h0;
+      case (variant)
+        2, 3: at = reset_index - 2;
+        4, 5, 7: at = reset_index;
+        default: at = reset_index - 1;
+      endcase
+      ahb_write(REG_CTRL, ctrl_previous);
+      line = {};
+      status_reads(24, line);
+      line[at] = transfer(1'b1, address, value);
+      run_timeline(line, 6, 20);
+      wrong = "";
+      foreach (ahb_trace[i]) begin
+        set = i >= reset_index;
+        enable = address == REG_CTRL && i > at ? value[3] : ctrl_previous[3];
+        if (ahb_trace[i][32] !== (set && enable)) wrong = {wrong, $sformatf(" irq %b at %0d", ahb_trace[i][32], i)};
+        if (i != at && ahb_trace[i][31:0] != (set ? 32'h4 : 32'h0))
+          wrong = {wrong, $sformatf(" STATUS %h at %0d", ahb_trace[i][31:0], i)};
+      end
+      if (wrong != "")
+        fail($sformatf("%s written with %h over CTRL %h at transfer %0d, STATUS bit 2 from %0d:%s",
+                       address == REG_CTRL ? "CTRL" : "STATUS", value, ctrl_previous, at, reset_index, wrong));
+      expect_register(REG_CTRL, '1, address == REG_CTRL ? value & 32'hF : ctrl_previous, "CTRL after the write near bit 2");
+      clear_core_reset_bit(32'h0, "apply after a write near bit 2");
+    end
+
+    // AHB reset at its minimum length during a core reset
+    // STATUS bit 2 sets again once the core reset synchronizer has refilled, on the third hclk
+    // edge after hresetn rises, and irq rises no earlier even with CTRL bit 3 written at once.
+    for (int variant = 0; variant < 2; variant++) begin
+      logic [32:0] expected [$];
+      line = {};
+      if (variant == 0) begin
+        status_reads(3, line);
+        line.push_back(transfer(1'b0, REG_CTRL, '0));
+        status_reads(4, line);
+        expected = '{33'h0, 33'h0, 33'h4, 33'h0, 33'h4, 33'h4, 33'h4, 33'h4};
+      end else begin
+        line.push_back(transfer(1'b1, REG_CTRL, 32'h8));
+        status_reads(6, line);
+        expected = '{33'h0, 33'h0, 33'h1_0000_0004, 33'h1_0000_0004, 33'h1_0000_0004, 33'h1_0000_0004, 33'h1_0000_0004};
+      end
+      ahb_write(REG_CTRL, 32'h8);
+      fork
+        core_reset(48, 0.35, 0.5);
+        begin
+          for (int i = 0; i < 40 && !irq; i++) @(posedge hclk);
+          if (!irq) fail("irq did not rise in a core reset with CTRL bit 3 set");
+          // hresetn changes between hclk edges, so the first edge that samples it high is the
+          // one that takes transfer 0.
+          @(negedge hclk);
+          hresetn = 1'b0;
+          repeat (7) @(posedge hclk);
+          @(negedge hclk);
+          ahb_trace.delete();
+          foreach (line[i]) ahb_push_raw(line[i]);
+          @(negedge hclk);
+          hresetn = 1'b1;
+          ahb_wait();
+        end
+      join
+      wrong = "";
+      foreach (expected[i]) begin
+        if (variant == 1 && i == 0 ? ahb_trace[i][32] !== 1'b0 : ahb_trace[i] !== expected[i])
+          wrong = {wrong, $sformatf(" %0d:%h/%b", i, ahb_trace[i][31:0], ahb_trace[i][32])};
+      end
+      if (wrong != "")
+        fail($sformatf("hresetn in a core reset%s: transfers from the first cycle read (data/irq)%s",
+                       variant == 1 ? ", CTRL 8 written first" : "", wrong));
+      if (variant == 1) begin
+        repeat (40) @(posedge hclk);
+        if (!irq) fail("irq low after the core reset that outlasted hresetn");
+        apply_with_status_reads("apply after hresetn in a core reset");
+      end else begin
+        clear_core_reset_bit(32'h0, "apply after hresetn in a core reset");
+      end
+    end
+
+    // Apply completion against a new core reset
+    // The sweep moves the core reset one clk cycle at a time across the apply. When the bit sets
+    // in the read in which the apply would have completed, the reset wins, so the apply stays
+    // pending, completes after the core reset and clears the bit.
+    ahb_write(REG_CTRL, 32'h8);
+    line = {};
+    line.push_back(transfer(1'b1, REG_APPLY, 32'd1));
+    status_reads(72, line);
+    run_timeline(line, -1, 0);
+    apply_index = first_status(3, 1'b0, 1);
+    if (apply_index < 3 || first_status(2, 1'b1, 0) >= 0 || first_status(32, 1'b1, 0) >= 0) begin
+      fail($sformatf("apply timeline: pending until read %0d, bit 2 at %0d, irq at %0d", apply_index,
+                     first_status(2, 1'b1, 0), first_status(32, 1'b1, 0)));
+      return;
     end
+    outcomes = '{0, 0, 0};
+    for (int delay = 0; delay <= int'(real'(apply_index + 2) * hclk_period / clk_period); delay++) begin
+      run_timeline(line, delay, 16);
+      set_index = first_status(2, 1'b1, 0);
+      done_index = first_status(3, 1'b0, 1);
+      last = ahb_trace[ahb_trace.size() - 1][31:0];
+      wrong = "";
+      for (int i = 1; i < ahb_trace.size(); i++) begin
+        if (ahb_trace[i][32] !== ahb_trace[i][2]) wrong = {wrong, $sformatf(" irq %b at %0d", ahb_trace[i][32], i)};
+        if (i > 1 && ahb_trace[i - 1][2] && !ahb_trace[i][2] && !(ahb_trace[i - 1][3] && !ahb_trace[i][3]))
+          wrong = {wrong, $sformatf(" bit 2 cleared without an apply at %0d", i)};
+        if (i > 1 && ahb_trace[i - 1][3] && !ahb_trace[i][3] && ahb_trace[i][2])
+          wrong = {wrong, $sformatf(" apply done with bit 2 set at %0d", i)};
+      end
+      if (set_index < 0 || done_index < 0) begin
+        wrong = {wrong, " bit 2 never set or the apply never done"};
+      end else if (set_index > apply_index) begin
+        outcomes[2]++;
+        if (done_index > apply_index || last[3:0] != 4'h4) wrong = {wrong, " apply late or bit 2 not kept"};
+      end else begin
+        outcomes[set_index == apply_index ? 1 : 0]++;
+        if (done_index <= set_index || last[3:0] != 4'h0) wrong = {wrong, " apply not repeated after the core reset"};
+      end
+      if (wrong != "")
+        fail($sformatf("core reset %0d clk edges into an apply: bit 2 at read %0d, apply done at %0d (%0d alone), last STATUS %h:%s",
+                       delay, set_index, done_index, apply_index, last, wrong));
+      $display("core reset %0d clk edges into an apply: bit 2 at read %0d, apply done at %0d (%0d alone)", delay,
+               set_index, done_index, apply_index);
+      clear_core_reset_bit(32'h8, "apply after the sweep point");
+    end
+    if (outcomes[0] == 0 || outcomes[1] == 0 || outcomes[2] == 0)
+      fail($sformatf("sweep placed bit 2 before, at and after the apply's completion %0d, %0d and %0d times",
+                     outcomes[0], outcomes[1], outcomes[2]));
+  endtask
+
+  // MAIN
+  task automatic run_test();
     case (test_name)
       "workload": test_workload();
       "backpressure": test_backpressure();
@@ -1830,8 +2181,31 @@
       "framing": test_framing();
       "registers": test_registers();
       "window_done": test_window_done();
+      "core_reset_irq": test_core_reset_irq();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+  endtask
+
+  // +then=NAME runs a second test in the same simulation from a new power-on, which keeps the run
+  // list within sign-off's twelve.
+  initial begin
+    int seed;
+    string next_test;
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("case_dir=%s", case_dir));
+    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
+    for (int set = 0; set < 2; set++) begin
+      candidate_allowed[set] = 1'b0;
+      candidate_alive[set] = 1'b0;
+    end
+    run_test();
+    if ($value$plusargs("then=%s", next_test)) begin
+      // Between clk edges, so the protocol monitor sees rst_n fall before its next sample
+      repeat (10) @(posedge clk);
+      #(0.3 * clk_period);
+      test_name = next_test;
+      run_test();
+    end
     repeat (10) @(posedge clk);
     $display("%s: %0d clk cycles, %0.1f ns", test_name, cycle, $realtime);
     if (failures == 0) $display("BENCH PASS");
--- a/tests/unit/tb_ahb_regs.sv
+++ b/tests/unit/tb_ahb_regs.sv
@@ -54,7 +54,7 @@
     expect_read(ADDRESS_QP + 12'h014, 32'h0033_3333, "QP[5] after the first write");
 
     hreset_pulse(8);
-    expect_read(ADDRESS_ID, 32'h5352_0110 + ENGINES, "ID in the first cycle");
+    expect_read(ADDRESS_ID, 32'h5352_0120 + ENGINES, "ID in the first cycle");
 
     hreset_pulse(8);
     queue_transfer(ADDRESS_CTRL, 1'b1, 32'h2);
@@ -65,7 +65,7 @@
     // RESET VALUES
     hreset_pulse(8);
     wait_hclk(2);
-    expect_read(ADDRESS_ID, 32'h5352_0110 + ENGINES, "ID");
+    expect_read(ADDRESS_ID, 32'h5352_0120 + ENGINES, "ID");
     expect_read(ADDRESS_CTRL, 32'h0, "CTRL");
     expect_read(ADDRESS_APPLY, 32'h0, "APPLY");
     expect_read(ADDRESS_STATUS, 32'h0, "STATUS");
@@ -106,7 +106,7 @@
     ahb_run();
     values[2] = 32'h0001_0203;
     check(queue_result[1] === 32'h0001_0203, "QP[2] read right after its write");
-    check(queue_result[3] === 32'h7, "CTRL keeps bits 2:0 only");
+    check(queue_result[3] === 32'hF, "CTRL keeps bits 3:0 only");
 
     // SIZE AND LOW ADDRESS BITS IGNORED
     hsize = 3'b000;
@@ -134,7 +134,7 @@
     for (int stream = 0; stream < STREAMS; stream++) begin
       expect_read(ADDRESS_QP + 12'(4 * stream), limited(values[stream]), "QP after unmapped writes");
     end
-    expect_read(ADDRESS_CTRL, 32'h7, "CTRL after unmapped writes");
+    expect_read(ADDRESS_CTRL, 32'hF, "CTRL after unmapped writes");
 
     // TRANSFERS THAT ARE NOT TAKEN
     hsel = 1'b0;
@@ -152,7 +152,7 @@
     hready = 1'b1;
     ahb_idle();
     next_edge();
-    expect_read(ADDRESS_CTRL, 32'h7, "CTRL after ignored transfers");
+    expect_read(ADDRESS_CTRL, 32'hF, "CTRL after ignored transfers");
 
     // APPLY
     requests_before = apply_request_count;
--- a/tests/unit/tb_status.sv
+++ b/tests/unit/tb_status.sv
@@ -141,6 +141,9 @@
     core_reset();
     wait_hclk(20);
     expect_status(4'b0100, 1'b0, "core reset seen");
+    ahb_write(ADDRESS_CTRL, 32'h8);
+    expect_status(4'b0100, 1'b1, "core reset bit enabled");
+    ahb_write(ADDRESS_CTRL, 32'h1);
     ahb_read(ADDRESS_WINDOWS, data);
     check(data === 32'h0, $sformatf("WINDOWS after core reset %h", data));
     base_count = 8'd1;
@@ -148,6 +151,9 @@
     expect_status(4'b0101, 1'b1, "first error after a core reset");
     ahb_write(ADDRESS_STATUS, 32'h3);
     expect_status(4'b0100, 1'b0, "W1C leaves the core reset bit");
+    ahb_write(ADDRESS_CTRL, 32'h9);
+    ahb_write(ADDRESS_STATUS, 32'h4);
+    expect_status(4'b0100, 1'b1, "core reset bit after a write of 1");
     ahb_write(ADDRESS_APPLY, 32'h1);
     wait_not_pending(40);
     expect_status(4'b0000, 1'b0, "apply clears the core reset bit");
