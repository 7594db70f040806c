// Apply with shadow writes around it: frozen hold set, whole copies, ignored second apply.
module tb_apply;

  `include "cfg_bench.svh"

  logic [SET_BITS_TOTAL-1:0] allowed_old;
  logic [SET_BITS_TOTAL-1:0] allowed_new;
  logic [SET_BITS_TOTAL-1:0] current;
  logic [SET_BITS_TOTAL-1:0] applied;
  logic [SET_BITS_TOTAL-1:0] later;
  logic [SET_BITS_TOTAL-1:0] expected_hold;
  logic                      hold_frozen = 1'b0;
  logic [31:0]               status;
  int                        copies = 0;

  // CORE MONITOR
  always @(posedge clk) begin
    if (rst_sync_n) begin
      check(active_parameters === allowed_old || active_parameters === allowed_new,
            "active set is neither the old nor the applied set");
    end
    if (u_cdc.apply_copy) begin
      copies++;
    end
  end

  always @(posedge hclk) begin
    if (hold_frozen) begin
      check(u_cdc.hold_parameters === expected_hold, "hold set changed while pending");
    end
  end

  initial begin
    #(400us);
    $fatal(1, "watchdog");
  end

  initial begin
    allowed_old = DEFAULT_SET;
    allowed_new = DEFAULT_SET;
    current = DEFAULT_SET;
    power_up();
    wait_hclk(5);

    for (int round = 0; round < 40; round++) begin
      wait_hclk($urandom_range(0, 7));
      applied = random_set();
      later = random_set();
      write_set(applied);
      allowed_old = current;
      allowed_new = applied;
      expected_hold = applied;

      // APPLY followed at once by a STATUS read, a second APPLY and shadow writes
      queue_transfer(ADDRESS_APPLY, 1'b1, 32'h1);
      queue_transfer(ADDRESS_STATUS, 1'b0, '0);
      queue_transfer(ADDRESS_APPLY, 1'b1, 32'h1);
      queue_set(later);
      fork
        ahb_run();
        begin
          @(posedge hclk);
          @(posedge hclk);
          #(DRIVE_DELAY);
          hold_frozen = 1'b1;
        end
      join
      check(queue_result[1][3] === 1'b1, "STATUS right after APPLY does not show pending");
      wait_not_pending(40);
      hold_frozen = 1'b0;
      check(active_parameters === applied, $sformatf("round %0d: active set differs from the applied set", round));
      check(shadow_parameters === later, "shadow registers lost the writes made while pending");
      current = applied;

      wait_hclk(20);
      check(active_parameters === applied, "a write made while pending reached the core");

      // Shadow write and APPLY in consecutive cycles
      allowed_old = current;
      allowed_new = later;
      later[3*PARAMETER_BITS +: PARAMETER_BITS] = {6'(round), 6'(51 - round), 6'(round + 1)};
      allowed_new = later;
      queue_transfer(ADDRESS_QP + 12'h00C, 1'b1, register_value(later[3*PARAMETER_BITS +: PARAMETER_BITS]));
      queue_transfer(ADDRESS_APPLY, 1'b1, 32'h1);
      ahb_run();
      wait_not_pending(40);
      check(active_parameters === later, "APPLY did not copy the shadow written in the cycle before");
      current = later;
    end
    check(copies == 80, $sformatf("%0d copies for 80 applies", copies));

    finish_test("tb_apply");
  end

endmodule
