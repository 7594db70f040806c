// Synchronizer latency and reset, reset synchronizer edges and bypass, clock gate.
module tb_cells;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       raw_rst_n = 1'b0;
  logic       test_mode = 1'b0;
  logic       enable = 1'b0;
  logic       scan_en = 1'b0;
  logic [2:0] d = '0;
  logic [2:0] q;
  logic       rst_sync_n;
  logic       gated_clk;
  int         gated_edges = 0;
  int         error_count = 0;

  src_sync #(.WIDTH(3)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (q)
  );

  src_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (raw_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  src_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always #500 clk = ~clk;

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      error_count++;
      $display("FAIL %0t ps: %s", $time, message);
    end
  endtask

  task automatic edges(input int count);
    repeat (count) @(posedge clk);
    #100;
  endtask

  initial begin
    #(100us);
    $fatal(1, "watchdog");
  end

  initial begin
    // SYNCHRONIZER
    edges(3);
    check(q === 3'b000, "synchronizer reset");
    rst_n = 1'b1;
    d = 3'b101;
    edges(1);
    check(q === 3'b000, "synchronizer output after one edge");
    edges(1);
    check(q === 3'b101, "synchronizer output after two edges");
    d = 3'b010;
    rst_n = 1'b0;
    edges(1);
    check(q === 3'b000, "synchronizer synchronous reset");

    // RESET SYNCHRONIZER
    raw_rst_n = 1'b1;
    edges(1);
    check(rst_sync_n === 1'b0, "core reset released on the first edge");
    edges(1);
    check(rst_sync_n === 1'b1, "core reset not released on the second edge");
    #250;
    raw_rst_n = 1'b0;
    edges(1);
    check(rst_sync_n === 1'b1, "core reset asserted on the first edge");
    edges(1);
    check(rst_sync_n === 1'b0, "core reset not asserted on the second edge");
    test_mode = 1'b1;
    #1;
    raw_rst_n = 1'b1;
    #1;
    check(rst_sync_n === 1'b1, "test mode bypass");
    raw_rst_n = 1'b0;
    #1;
    check(rst_sync_n === 1'b0, "test mode bypass low");
    test_mode = 1'b0;

    // CLOCK GATE
    edges(2);
    check(gated_edges == 0, "gated clock ran while disabled");
    enable = 1'b1;
    edges(3);
    enable = 1'b0;
    edges(3);
    check(gated_edges == 3, $sformatf("gated clock gave %0d edges for three enabled cycles", gated_edges));
    scan_en = 1'b1;
    edges(2);
    check(gated_edges == 5, "scan enable does not open the gate");

    if (error_count != 0) $fatal(1, "tb_cells: %0d failures", error_count);
    $display("PASS tb_cells");
    $finish;
  end

endmodule
