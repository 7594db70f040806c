// Status snapshots, framing error bits, irq and the core reset bit.
module tb_status;

  `include "cfg_bench.svh"

  logic        counting = 1'b0;
  logic        coherence_check = 1'b0;
  logic [15:0] windows_count = '0;
  logic [7:0]  base_count = '0;
  logic [7:0]  enh_count = '0;
  int          snapshot_gap = 0;
  int          snapshot_gap_maximum = 0;
  int          snapshot_count = 0;
  logic [15:0] last_windows = '0;
  logic [31:0] data;

  // CORE COUNTER MODEL
  always @(posedge clk) begin
    if (!rst_sync_n) begin
      windows_count <= '0;
    end else if (counting) begin
      windows_count <= windows_count + 16'd1;
    end
  end

  always @(negedge rst_sync_n) begin
    base_count = '0;
    enh_count = '0;
  end

  always_comb begin
    if (counting) begin
      status_windows = windows_count;
      status_base_errors = windows_count[7:0] ^ 8'h5A;
      status_enh_errors = ~windows_count[7:0];
    end else begin
      status_windows = windows_count;
      status_base_errors = base_count;
      status_enh_errors = enh_count;
    end
  end

  // SNAPSHOT MONITOR
  always @(posedge hclk) begin
    if (!hresetn || core_in_reset) begin
      snapshot_gap = 0;
    end else if (snapshot_valid) begin
      snapshot_count++;
      if (snapshot_gap > snapshot_gap_maximum) snapshot_gap_maximum = snapshot_gap;
      snapshot_gap = 0;
      if (coherence_check) begin
        check(snapshot_data[23:16] == (snapshot_data[7:0] ^ 8'h5A) && snapshot_data[31:24] == ~snapshot_data[7:0],
              $sformatf("torn snapshot %h", snapshot_data));
        check(snapshot_data[15:0] - last_windows < 16'd64, "snapshot out of order");
        last_windows = snapshot_data[15:0];
      end
    end else begin
      snapshot_gap++;
    end
  end

  task automatic expect_status(input logic [4:0] expected, input logic expected_irq, input string name);
    logic [31:0] status;
    ahb_read(ADDRESS_STATUS, status);
    check(status === {27'b0, expected}, $sformatf("%s: STATUS %h, expected %h", name, status, expected));
    check(irq === expected_irq, $sformatf("%s: irq %b", name, irq));
  endtask

  task automatic core_reset();
    #($urandom_range(0, 999));
    rst_n = 1'b0;
    #(16000);
    rst_n = 1'b1;
    wait_hclk(4);
  endtask

  initial begin
    #(200us);
    $fatal(1, "watchdog");
  end

  initial begin
    power_up();
    wait_hclk(40);
    expect_status(4'b0000, 1'b0, "after power up");

    // COHERENT SNAPSHOTS OF CHANGING COUNTERS
    counting = 1'b1;
    wait_hclk(20);
    last_windows = windows_count - 16'd32;
    coherence_check = 1'b1;
    wait_hclk(400);
    coherence_check = 1'b0;
    counting = 1'b0;
    check(snapshot_count > 30, "too few snapshots");
    check(snapshot_gap_maximum < 16, $sformatf("snapshot gap of %0d hclk cycles", snapshot_gap_maximum));
    $display("snapshot gap at most %0d hclk cycles", snapshot_gap_maximum);
    wait_hclk(40);
    expect_status(5'b10011, 1'b0, "window-done and errors from changing counters");
    ahb_write(ADDRESS_STATUS, 32'h13);
    wait_hclk(40);
    expect_status(4'b0000, 1'b0, "errors cleared with steady counters");

    // FRAMING ERRORS AND IRQ
    base_count = 8'd3;
    enh_count = 8'd7;
    wait_hclk(40);
    ahb_write(ADDRESS_STATUS, 32'h3);
    wait_hclk(40);
    ahb_read(ADDRESS_WINDOWS, data);
    check(data === {enh_count, base_count, windows_count}, $sformatf("WINDOWS %h", data));
    expect_status(4'b0000, 1'b0, "steady counters");
    ahb_write(ADDRESS_CTRL, 32'h3);
    expect_status(4'b0000, 1'b0, "enabled without errors");

    base_count = 8'd4;
    wait_hclk(20);
    expect_status(4'b0001, 1'b1, "base error");
    ahb_write(ADDRESS_CTRL, 32'h2);
    expect_status(4'b0001, 1'b0, "base error masked");
    enh_count = 8'd8;
    wait_hclk(20);
    expect_status(4'b0011, 1'b1, "enhancement error");
    ahb_write(ADDRESS_STATUS, 32'h2);
    expect_status(4'b0001, 1'b0, "enhancement error cleared");
    ahb_write(ADDRESS_STATUS, 32'h0);
    expect_status(4'b0001, 1'b0, "write of 0 to STATUS");
    ahb_write(ADDRESS_CTRL, 32'h1);
    expect_status(4'b0001, 1'b1, "base error enabled");
    ahb_write(ADDRESS_STATUS, 32'h1);
    expect_status(4'b0000, 1'b0, "base error cleared");

    // COUNTER WRAP
    base_count = 8'd255;
    enh_count = 8'd255;
    wait_hclk(20);
    ahb_write(ADDRESS_STATUS, 32'h3);
    wait_hclk(20);
    expect_status(4'b0000, 1'b0, "steady counts of 255");
    base_count = 8'd0;
    wait_hclk(20);
    expect_status(4'b0001, 1'b1, "base count wrapped to 0");
    enh_count = 8'd0;
    wait_hclk(20);
    expect_status(4'b0011, 1'b1, "enhancement count wrapped to 0");
    ahb_write(ADDRESS_STATUS, 32'h3);
    expect_status(4'b0000, 1'b0, "wrapped counts cleared");

    // CORE RESET
    core_reset();
    wait_hclk(20);
    expect_status(4'b0100, 1'b0, "core reset seen");
    ahb_write(ADDRESS_CTRL, 32'h8);
    expect_status(4'b0100, 1'b1, "core reset bit enabled");
    ahb_write(ADDRESS_CTRL, 32'h1);
    ahb_read(ADDRESS_WINDOWS, data);
    check(data === 32'h0, $sformatf("WINDOWS after core reset %h", data));
    base_count = 8'd1;
    wait_hclk(20);
    expect_status(4'b0101, 1'b1, "first error after a core reset");
    ahb_write(ADDRESS_STATUS, 32'h3);
    expect_status(4'b0100, 1'b0, "W1C leaves the core reset bit");
    ahb_write(ADDRESS_CTRL, 32'h9);
    ahb_write(ADDRESS_STATUS, 32'h4);
    expect_status(4'b0100, 1'b1, "core reset bit after a write of 1");
    ahb_write(ADDRESS_APPLY, 32'h1);
    wait_not_pending(40);
    expect_status(4'b0000, 1'b0, "apply clears the core reset bit");

    // HRESETN ALONE WITH OLD ERRORS IN THE COUNTERS
    base_count = 8'd9;
    enh_count = 8'd12;
    wait_hclk(3);
    hresetn = 1'b0;
    wait_hclk(8);
    hresetn = 1'b1;
    expect_status(4'b0000, 1'b0, "first cycle after hresetn");
    wait_hclk(60);
    expect_status(4'b0000, 1'b0, "old errors after hresetn");
    ahb_read(ADDRESS_WINDOWS, data);
    check(data === {enh_count, base_count, windows_count}, $sformatf("WINDOWS after hresetn %h", data));
    ahb_write(ADDRESS_CTRL, 32'h3);
    enh_count = 8'd13;
    wait_hclk(20);
    expect_status(4'b0010, 1'b1, "new error after hresetn");

    finish_test("tb_status");
  end

endmodule
