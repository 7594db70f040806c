module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 64;
  localparam int MAX_LENGTH = 4096;
  localparam int MAX_PATTERN = MAX_LENGTH + MARGIN;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;
  always #5 hclk = ~hclk;

  // DESIGN IN SHIFT MODE
  src_top dut (
    .clk        (clk),
    .hclk       (hclk),
    .rst_n      (1'b1),
    .hresetn    (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .base_init  (1'b0),
    .base_last  (1'b0),
    .base_valid (1'b0),
    .base_data  (64'd0),
    .base_sid   (4'd0),
    .base_ready (),
    .enh_last   (1'b0),
    .enh_valid  (1'b0),
    .enh_data   (64'd0),
    .enh_ready  (),
    .bs_ready   (1'b0),
    .bs_last    (),
    .bs_valid   (),
    .bs_data    (),
    .hsel       (1'b0),
    .hready     (1'b1),
    .hwrite     (1'b0),
    .haddr      (12'd0),
    .hsize      (3'd0),
    .htrans     (2'd0),
    .hwdata     (32'd0),
    .hrdata     (),
    .hreadyout  (),
    .hresp      (),
    .irq        ()
  );

  int length [CHAINS];
  int inversions [CHAINS];
  int report_errors;
  bit pattern [CHAINS][MAX_PATTERN];
  int checked [CHAINS];
  int mismatches [CHAINS];

  // FLOP ORDER
  bit order_pattern [CHAINS][MAX_LENGTH];
  int order_cycles;
  int order_checked;
  int order_mismatches;

  task automatic check_flop(input int chain, input int position, input int count, input string name,
                            input logic qn);
    logic expected;
    expected = order_pattern[chain][order_cycles - position] ^ count[0];
    order_checked++;
    if (qn !== expected) begin
      if (order_mismatches < 5)
        $display("chain %0d position %0d %s: QN %b, expected %b", chain, position, name, qn, expected);
      order_mismatches++;
    end
  endtask

  task automatic check_order();
`include "peek.svh"
  endtask

  // SPARE FLOPS
  // Each spare flop loads its tied-low D on every edge, so its QN reads 1 after the shift.
  int spare_count;
  int spare_errors;

  task automatic check_spare(input string name, input logic qn);
    spare_count++;
    if (qn !== 1'b1) begin
      if (spare_errors < 5)
        $display("spare flop %s: QN %b, expected 1", name, qn);
      spare_errors++;
    end
  endtask

  task automatic check_spares();
`include "spares.svh"
  endtask

  // CHAIN REPORT
  task automatic read_chains(input string path);
    int file;
    int chain;
    int position;
    int count;
    logic [8*512-1:0] name;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open chain report %s", path);
      report_errors++;
      return;
    end
    while ($fscanf(file, "%d %d %d %s\n", chain, position, count, name) == 4) begin
      if (chain < 0 || chain >= CHAINS || position != length[chain] + 1 || position > MAX_LENGTH) begin
        $display("chain report: unexpected entry %0d %0d", chain, position);
        report_errors++;
      end else begin
        length[chain] = position;
        inversions[chain] = count;
      end
    end
    $fclose(file);
  endtask

  initial begin
    string path;
    int seed;
    int cycles;
    int failed;

    if (!$value$plusargs("chains=%s", path))
      path = "build/orfs/reports/asap7/src_top/base/scan_chains.txt";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    read_chains(path);

    // PATTERNS
    void'($urandom(seed));
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $display("chain %0d is missing from the chain report", chain);
        report_errors++;
      end
      for (int bit_index = 0; bit_index < length[chain] + MARGIN; bit_index++)
        pattern[chain][bit_index] = 1'($urandom);
      if (2 * length[chain] + MARGIN > cycles)
        cycles = 2 * length[chain] + MARGIN;
    end

    // SHIFT
    // Bit k enters at the rising edge after falling edge k and reaches scan_out after
    // length rising edges, so falling edge j shows bit j - length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int back;
        back = cycle - length[chain];
        if (length[chain] > 0 && back >= 0 && back < length[chain] + MARGIN) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][back] ^ inversions[chain][0])) begin
            if (mismatches[chain] < 3)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       pattern[chain][back] ^ inversions[chain][0]);
            mismatches[chain]++;
          end
        end
        scan_in[chain] = cycle < length[chain] + MARGIN ? pattern[chain][cycle] : 1'b0;
      end
    end

    // ORDER
    // A second pattern of the longest chain's length stops in the chains, and each flop's QN
    // is read by name: the flop at position p holds bit (shifted - p), inverted once per stage
    // up to its QN. peek.svh is generated from the chain report by scan_shift.sh.
    order_cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < MAX_LENGTH; bit_index++)
        order_pattern[chain][bit_index] = 1'($urandom);
      if (length[chain] > order_cycles)
        order_cycles = length[chain];
    end
    for (int cycle = 0; cycle < order_cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = order_pattern[chain][cycle];
    end
    @(negedge clk);
    check_order();
    check_spares();

    // RESULTS
    failed = report_errors + order_mismatches + spare_errors;
    $display("order: %0d flops read, %0d mismatches %s", order_checked, order_mismatches,
             order_mismatches == 0 && order_checked > 0 ? "PASS" : "FAIL");
    $display("spare: %0d flops outside the chains, %0d with QN other than 1 %s", spare_count,
             spare_errors, spare_errors == 0 ? "PASS" : "FAIL");
    if (order_checked == 0)
      failed++;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  %-4s  length %4d  inversions %4d (%s)  bits %4d  mismatches %4d  %s", chain,
               chain == CHAINS - 1 ? "hclk" : "clk", length[chain], inversions[chain],
               inversions[chain][0] ? "odd" : "even", checked[chain], mismatches[chain],
               mismatches[chain] == 0 && checked[chain] > 0 ? "PASS" : "FAIL");
      if (mismatches[chain] != 0 || checked[chain] == 0)
        failed++;
    end
    if (failed == 0) begin
      $display("SCAN PASS");
      $finish;
    end else begin
      $display("SCAN FAIL");
      $fatal(1);
    end
  end

endmodule
