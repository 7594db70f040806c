// Latency probe: enhancement accept to engine queue write on the sustained workload.
`timescale 1ns/1ps
module latency_tb;

  localparam int MAX_BEATS = 32768;
  parameter int LIMIT = 10;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic [71:0] base_beats [MAX_BEATS];
  logic [67:0] enh_beats [MAX_BEATS];
  logic [31:0] counts [4];

  int base_index = 0;
  int enh_index = 0;
  int cycle = 0;

  logic base_ready;
  logic enh_ready;
  logic bs_valid;
  logic bs_last;
  logic [63:0] bs_data;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic irq;
  logic [15:0] scan_out;

  wire base_valid = rst_n && base_index < int'(counts[0]);
  wire enh_valid = rst_n && enh_index < int'(counts[1]);
  wire [71:0] base_beat = base_beats[base_index];
  wire [67:0] enh_beat = enh_beats[enh_index];

  always #0.5 clk = ~clk;
  always #1.25 hclk = ~hclk;

  src_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .base_valid(base_valid),
    .base_ready(base_ready),
    .base_data(base_beat[63:0]),
    .base_sid(base_beat[69:66]),
    .base_init(base_beat[65]),
    .base_last(base_beat[64]),
    .enh_valid(enh_valid),
    .enh_ready(enh_ready),
    .enh_data(enh_beat[63:0]),
    .enh_last(enh_beat[64]),
    .bs_valid(bs_valid),
    .bs_ready(1'b1),
    .bs_data(bs_data),
    .bs_last(bs_last),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(1'b0),
    .haddr(12'd0),
    .htrans(2'd0),
    .hwrite(1'b0),
    .hsize(3'd2),
    .hwdata(32'd0),
    .hready(1'b1),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // GROUP BOOKKEEPING
  int accept_cycle [$];
  int stall_count [$];
  int stalls = 0;
  int groups = 0;
  int unstalled = 0;
  int worst_unstalled = 0;
  int worst_any = 0;
  bit failed = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (|(dut.push & dut.push_coefficient)) begin
        int latency;
        int stalled;
        if (accept_cycle.size() == 0) begin
          $display("LATENCY FAIL queue write with no accepted group at cycle %0d", cycle);
          failed = 1'b1;
        end else begin
          latency = cycle - accept_cycle.pop_front();
          stalled = stalls - stall_count.pop_front();
          groups = groups + 1;
          if (latency > worst_any)
            worst_any = latency;
          if (stalled == 0) begin
            unstalled = unstalled + 1;
            if (latency > worst_unstalled)
              worst_unstalled = latency;
          end
        end
      end

      if (enh_valid && enh_ready) begin
        accept_cycle.push_back(cycle);
        stall_count.push_back(stalls);
        enh_index <= enh_index + 1;
      end

      if (base_valid && base_ready)
        base_index <= base_index + 1;

      // A stall on the accept edge counts against the group, since it holds the group there.
      if (!dut.advance)
        stalls = stalls + 1;
    end
  end

  initial begin
    $readmemh("tests/cases/workload/counts.hex", counts);
    $readmemh("tests/cases/workload/base.hex", base_beats);
    $readmemh("tests/cases/workload/enh.hex", enh_beats);
    repeat (20) @(posedge clk);
    hresetn <= 1'b1;
    rst_n <= 1'b1;
    wait (enh_index == int'(counts[1]));
    repeat (200) @(posedge clk);

    $display("LATENCY groups %0d, without a stall %0d, largest without a stall %0d, largest overall %0d",
             groups, unstalled, worst_unstalled, worst_any);
    if (groups != int'(counts[1])) begin
      $display("LATENCY FAIL %0d groups reached the queues, %0d were accepted", groups, counts[1]);
      failed = 1'b1;
    end
    if (unstalled == 0) begin
      $display("LATENCY FAIL no group crossed without a stall");
      failed = 1'b1;
    end
    if (worst_unstalled > LIMIT) begin
      $display("LATENCY FAIL %0d cycles is over the limit of %0d", worst_unstalled, LIMIT);
      failed = 1'b1;
    end
    if (failed)
      $fatal(1, "LATENCY FAIL");
    $display("LATENCY PASS");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "LATENCY FAIL watchdog");
  end

endmodule
