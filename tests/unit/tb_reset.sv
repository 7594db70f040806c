// Each reset alone and both together at minimum length in every cycle of an apply.
module tb_reset;

  `include "cfg_bench.svh"

  localparam int RESET_CORE = 0;
  localparam int RESET_HOST = 1;
  localparam int RESET_HOST_APPLY = 2;        // hresetn, then APPLY in the first cycle after it
  localparam int RESET_BOTH = 3;
  localparam int CORE_RESET_LENGTH = 16000;   // ps, 16 clk and more than 4 hclk cycles
  localparam int HOST_RESET_LENGTH = 8;       // hclk cycles

  logic [SET_BITS_TOTAL-1:0] allowed_old;
  logic [SET_BITS_TOTAL-1:0] allowed_new;
  logic                      allow_default = 1'b0;
  logic [SET_BITS_TOTAL-1:0] current;
  logic [SET_BITS_TOTAL-1:0] applied;
  logic [SET_BITS_TOTAL-1:0] fresh;
  logic                      apply_armed = 1'b0;
  logic                      monitor_on = 1'b0;
  int                        snapshot_count = 0;
  logic                      normal_done = 1'b0;
  logic                      reset_before_done = 1'b0;
  logic [31:0]               status;
  int                        iterations = 0;
  int                        outcome_new = 0;
  int                        outcome_default = 0;
  int                        outcome_old = 0;

  // CORE MONITOR
  always @(posedge hclk) begin
    if (snapshot_valid) snapshot_count++;
  end

  always @(posedge clk) begin
    if (monitor_on) check(active_parameters === allowed_old || active_parameters === allowed_new
          || (allow_default && active_parameters === DEFAULT_SET),
          "active set is a mix or an unexpected set");
    if (apply_armed && rst_sync_n && u_cdc.apply_ack && !u_cdc.apply_req_seen) begin
      normal_done = 1'b1;
    end
    if (apply_armed && !rst_sync_n && !normal_done) begin
      reset_before_done = 1'b1;
    end
  end

  task automatic core_reset_pulse();
    #($urandom_range(0, 999));
    rst_n = 1'b0;
    #(CORE_RESET_LENGTH);
    rst_n = 1'b1;
  endtask

  task automatic host_reset_pulse();
    hresetn = 1'b0;
    wait_hclk(HOST_RESET_LENGTH);
    hresetn = 1'b1;
  endtask

  task automatic check_idle(input string name);
    check(!u_cdc.apply_req && !u_cdc.apply_release && !u_cdc.apply_settle && !u_cdc.apply_ack_seen,
          $sformatf("%s: apply request side not idle", name));
    check(!u_cdc.apply_ack && !u_cdc.apply_req_seen, $sformatf("%s: apply core side not idle", name));
  endtask

  task automatic run_case(input int scenario, input int offset);
    string name;
    name = $sformatf("scenario %0d offset %0d", scenario, offset);

    // RANDOM START STATE
    allow_default = 1'b0;
    repeat ($urandom_range(0, 2)) begin
      applied = random_set();
      allowed_old = current;
      allowed_new = applied;
      apply_set(applied);
      current = applied;
    end
    allowed_old = current;
    allowed_new = current;
    applied = random_set();
    write_set(applied);
    wait_hclk($urandom_range(0, 3));

    // APPLY WITH A RESET
    allowed_new = applied;
    allow_default = (scenario != RESET_HOST);
    normal_done = 1'b0;
    reset_before_done = 1'b0;
    fork
      ahb_write(ADDRESS_APPLY, 32'h1);
      begin
        @(posedge hclk);
        apply_armed = 1'b1;
        case (scenario)
          RESET_CORE: begin
            repeat (offset) @(posedge clk);
            core_reset_pulse();
          end
          RESET_HOST, RESET_HOST_APPLY: begin
            repeat (offset) @(posedge hclk);
            #(DRIVE_DELAY);
            host_reset_pulse();
            if (scenario == RESET_HOST_APPLY) begin
              ahb_write(ADDRESS_APPLY, 32'h1);
            end
          end
          default: begin
            repeat (offset) @(posedge clk);
            fork
              core_reset_pulse();
              begin
                @(posedge hclk);
                #(DRIVE_DELAY);
                wait_hclk($urandom_range(0, 2));
                host_reset_pulse();
              end
            join
          end
        endcase
      end
    join
    snapshot_count = 0;
    wait_hclk(60);
    apply_armed = 1'b0;
    check(snapshot_count > 3, $sformatf("%s: snapshots stopped", name));

    // OUTCOME
    check_idle(name);
    ahb_read(ADDRESS_STATUS, status);
    check(!status[3], $sformatf("%s: still pending", name));
    case (scenario)
      RESET_CORE: begin
        if (reset_before_done) begin
          check(active_parameters === applied, $sformatf("%s: pending apply lost by the core reset", name));
        end
        check(status[2] === (active_parameters === DEFAULT_SET),
              $sformatf("%s: core reset bit %b does not match the active set", name, status[2]));
      end
      RESET_HOST: begin
        check(status === 32'h0, $sformatf("%s: STATUS %h after hresetn", name, status));
      end
      RESET_HOST_APPLY: begin
        check(active_parameters === DEFAULT_SET, $sformatf("%s: apply after hresetn not taken", name));
      end
      default: begin
        check(active_parameters === applied || active_parameters === DEFAULT_SET,
              $sformatf("%s: old set survived the core reset", name));
      end
    endcase
    if (active_parameters === applied) outcome_new++;
    else if (active_parameters === DEFAULT_SET) outcome_default++;
    else outcome_old++;
    current = active_parameters;

    // FOLLOW-UP APPLY
    allow_default = 1'b0;
    fresh = random_set();
    allowed_old = current;
    allowed_new = fresh;
    apply_set(fresh);
    wait_hclk(2);
    check(active_parameters === fresh, $sformatf("%s: follow-up apply not taken", name));
    ahb_read(ADDRESS_STATUS, status);
    check(status[3:2] === 2'b00, $sformatf("%s: STATUS %h after the follow-up apply", name, status));
    current = fresh;
    allowed_old = current;
    iterations++;
  endtask

  initial begin
    #(3ms);
    $fatal(1, "watchdog");
  end

  initial begin
    current = DEFAULT_SET;
    allowed_old = DEFAULT_SET;
    allowed_new = DEFAULT_SET;
    power_up();
    wait_hclk(5);
    monitor_on = 1'b1;
    for (int round = 0; round < 2; round++) begin
      for (int offset = 0; offset < 36; offset++) run_case(RESET_CORE, offset);
      for (int offset = 0; offset < 16; offset++) run_case(RESET_HOST, offset);
      for (int offset = 0; offset < 16; offset++) run_case(RESET_HOST_APPLY, offset);
      for (int offset = 0; offset < 36; offset++) run_case(RESET_BOTH, offset);
    end
    $display("%0d cases, outcomes: applied set %0d, reset values %0d, old set %0d",
             iterations, outcome_new, outcome_default, outcome_old);
    finish_test("tb_reset");
  end

endmodule
