// Front-end pipeline test from the base and enhancement ports to the engine push bus.
`timescale 1ns/1ps
module src_front_tb;
  import src_pkg::*;

  localparam int MAX_BEATS = 16384;
  localparam int MAX_ENTRIES = 16384;
  localparam int LATENCY = 10;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.5 clk = !clk;

  // STIMULUS AND EXPECTED DATA
  logic [71:0]  base_memory [MAX_BEATS];
  logic [67:0]  enh_memory [MAX_BEATS];
  logic [23:0]  expect_file [MAX_ENTRIES];
  logic [23:0]  expect_memory [ENGINES*MAX_ENTRIES];
  logic [23:0]  window_memory [16];
  logic [287:0] parameter_memory [2];
  logic [31:0]  counts [16];
  int           base_count;
  int           enh_count;
  int           window_total;
  int           switch_window;
  int           expect_count [ENGINES];
  string        case_path;

  // DUT PORTS
  logic         base_valid = 1'b0;
  logic         base_ready;
  logic [69:0]  base_payload = '0;
  logic         enh_valid = 1'b0;
  logic         enh_ready;
  logic [64:0]  enh_payload = '0;
  logic [ENGINES*4-1:0] free_entries;
  logic         window_done = 1'b0;
  logic [287:0] active_parameters;

  // FRONT END
  logic        base_hold;
  logic        base_beat_valid;
  logic [69:0] base_beat;
  logic        enh_hold;
  logic        enh_beat_valid;
  logic [64:0] enh_beat;
  logic        advance;
  logic [2:0]  fill_load;
  logic [1:0]  fill_macro;
  logic [6:0]  fill_row;
  logic [2:0]  read_issue;
  logic [1:0]  read_macro;
  logic [2:0]  next_read_select;
  logic [1:0]  next_read_macro;
  logic [6:0]  next_read_row;
  logic [2:0]  writeback_load;
  logic [1:0]  writeback_macro;
  logic [6:0]  writeback_row;
  logic [2:0]  bank_select;
  logic [6:0]  scale;
  logic [3:0]  scale_shift;
  logic [14:0] quant;
  logic [3:0]  quant_shift;
  logic        group_valid;
  logic        group_last;
  logic [2:0]  group_engine;
  logic        group_column_zero;
  logic        group_row_zero;
  logic [2:0]  group_column;
  logic [ENGINES-1:0] push;
  logic        window_valid;
  logic [3:0]  window_sid;
  logic        window_init;
  logic [15:0] window_number;
  logic [15:0] status_windows;
  logic [7:0]  status_base_errors;
  logic [7:0]  status_enh_errors;
  logic [63:0] writeback_data;
  logic [63:0] bank_data [3];
  logic [67:0] residuals;
  logic [7:0]  classes;
  logic [7:0]  neighbors;
  logic [ENGINES*17-1:0] push_residual;
  logic [ENGINES*2-1:0]  push_class;
  logic [ENGINES*2-1:0]  push_neighbors;
  logic [ENGINES-1:0]    push_coefficient;
  logic [ENGINES-1:0]    push_last;

  src_in_skid #(.WIDTH(70)) u_base_skid (
    .clk (clk), .rst_n (rst_n), .hold (base_hold),
    .in_valid (base_valid), .in_ready (base_ready), .in_data (base_payload),
    .out_valid (base_beat_valid), .out_ready (1'b1), .out_data (base_beat));

  src_in_skid #(.WIDTH(65)) u_enh_skid (
    .clk (clk), .rst_n (rst_n), .hold (enh_hold),
    .in_valid (enh_valid), .in_ready (enh_ready), .in_data (enh_payload),
    .out_valid (enh_beat_valid), .out_ready (advance), .out_data (enh_beat));

  src_seq u_seq (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .base_fire (base_valid && base_ready), .base_hold (base_hold),
    .base_beat_valid (base_beat_valid), .base_beat_sid (base_beat[69:66]),
    .base_beat_init (base_beat[65]), .base_beat_last (base_beat[64]),
    .enh_fire (enh_valid && enh_ready), .enh_hold (enh_hold),
    .enh_beat_valid (enh_beat_valid), .enh_beat_last (enh_beat[64]), .advance (advance),
    .fill_load (fill_load), .fill_macro (fill_macro), .fill_row (fill_row),
    .read_issue (read_issue), .read_macro (read_macro),
    .next_read_select (next_read_select), .next_read_macro (next_read_macro),
    .next_read_row (next_read_row),
    .writeback_load (writeback_load), .writeback_macro (writeback_macro),
    .writeback_row (writeback_row),
    .bank_select (bank_select), .scale (scale), .scale_shift (scale_shift),
    .quant (quant), .quant_shift (quant_shift),
    .group_valid (group_valid), .group_last (group_last), .group_engine (group_engine),
    .group_column_zero (group_column_zero), .group_row_zero (group_row_zero),
    .group_column (group_column),
    .free_entries (free_entries), .push (push),
    .window_valid (window_valid), .window_sid (window_sid), .window_init (window_init),
    .window_number (window_number), .window_done (window_done),
    .active_parameters (active_parameters),
    .status_windows (status_windows), .status_base_errors (status_base_errors),
    .status_enh_errors (status_enh_errors));

  for (genvar b = 0; b < 3; b++) begin : g_bank
    src_bank u_bank (
      .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .advance (advance),
      .read_issue (read_issue[b]), .read_macro (read_macro),
      .next_read_select (next_read_select[b]), .next_read_macro (next_read_macro),
      .next_read_row (next_read_row),
      .fill_load (fill_load[b]), .fill_macro (fill_macro), .fill_row (fill_row),
      .fill_data (base_beat[63:0]),
      .writeback_load (writeback_load[b]), .writeback_macro (writeback_macro),
      .writeback_row (writeback_row), .writeback_data (writeback_data),
      .read_data (bank_data[b]));
  end

  for (genvar j = 0; j < 4; j++) begin : g_lane
    src_lane u_lane (
      .clk (clk), .rst_n (rst_n), .advance (advance),
      .coefficient (enh_beat[16*j +: 16]),
      .bank_levels ({bank_data[2][16*j +: 16], bank_data[1][16*j +: 16],
                     bank_data[0][16*j +: 16]}),
      .bank_select (bank_select), .scale (scale), .scale_shift (scale_shift),
      .quant (quant), .quant_shift (quant_shift),
      .level (writeback_data[16*j +: 16]), .residual (residuals[17*j +: 17]),
      .context_class (classes[2*j +: 2]));
  end

  src_ctx_sel u_ctx_sel (
    .clk (clk), .rst_n (rst_n), .advance (advance), .group_valid (group_valid),
    .column_zero (group_column_zero), .row_zero (group_row_zero), .column (group_column),
    .residuals (residuals), .neighbors (neighbors));

  src_bin_route u_bin_route (
    .clk (clk), .rst_n (rst_n), .advance (advance), .group_valid (group_valid),
    .group_last (group_last), .group_engine (group_engine), .residuals (residuals),
    .classes (classes), .neighbors (neighbors), .push (push),
    .push_residual (push_residual), .push_class (push_class),
    .push_neighbors (push_neighbors), .push_coefficient (push_coefficient),
    .push_last (push_last));

  // SETUP
  int seed;
  int cycle = 0;
  int errors = 0;
  int done_pulses = 0;

  initial begin
    if (!$value$plusargs("case=%s", case_path))
      case_path = "build/front/case1";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $readmemh({case_path, "/base.hex"}, base_memory);
    $readmemh({case_path, "/enh.hex"}, enh_memory);
    $readmemh({case_path, "/windows.hex"}, window_memory);
    $readmemh({case_path, "/params.hex"}, parameter_memory);
    $readmemh({case_path, "/counts.hex"}, counts);
    base_count = counts[0];
    enh_count = counts[1];
    window_total = counts[2];
    switch_window = counts[5];
    for (int k = 0; k < ENGINES; k++) begin
      $readmemh({case_path, $sformatf("/expect_%0d.hex", k)}, expect_file);
      expect_count[k] = counts[6+k];
      for (int i = 0; i < expect_count[k]; i++)
        expect_memory[k*MAX_ENTRIES + i] = expect_file[i];
    end
    active_parameters = parameter_memory[0];
    repeat (6) @(posedge clk);
    rst_n <= 1'b1;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // PHASES
  // Every 300 cycles the gaps on both ports, the engine drain rate and the forced low
  // free counts change, so stalls meet every phase of the passes. With +steady both ports
  // stay valid and the queues drain every cycle.
  int base_gap = 0;
  int enh_gap = 0;
  int drain = 100;
  int squeeze = 0;

  logic steady;
  initial steady = $test$plusargs("steady");

  always @(posedge clk) begin
    if (!steady && cycle > 2000 && cycle % 300 == 0) begin
      base_gap <= $urandom_range(3) == 0 ? 95 : $urandom_range(40);
      enh_gap <= $urandom_range(4) == 0 ? 90 : $urandom_range(30);
      drain <= 20 + $urandom_range(80);
      squeeze <= $urandom_range(3) == 0 ? 0 : $urandom_range(60);
    end
  end

  // BASE DRIVER
  int base_index = 0;
  int base_taken = 0;

  always @(posedge clk) begin
    automatic int next = base_index;
    if (rst_n) begin
      if (base_valid && base_ready) begin
        next = base_index + 1;
        base_taken <= base_taken + 1;
      end
      base_index <= next;
      if (!(base_valid && !base_ready)) begin
        base_valid <= next < base_count && $urandom_range(99) >= base_gap;
        base_payload <= base_memory[next][69:0];
      end
    end
  end

  // ENHANCEMENT DRIVER
  // With +window_lag=N each window's first pass 1 beat is held back N cycles, so the next
  // window's fill can start while this window still waits for its parameters at the port.
  int enh_index = 0;
  int accept_cycle [MAX_BEATS];
  int window_lag = 0;
  int lag_cycles = 0;

  initial void'($value$plusargs("window_lag=%d", window_lag));

  always @(posedge clk) begin
    automatic int next = enh_index;
    if (rst_n) begin
      if (enh_valid && enh_ready) begin
        accept_cycle[enh_index] <= cycle;
        next = enh_index + 1;
        if (enh_index % 768 == 0) begin
          if (base_taken < 384 * (enh_index / 768 + 1)) begin
            $error("pass 1 of window %0d taken before its fill", enh_index / 768);
            errors++;
          end
          if (enh_index / 768 == switch_window)
            active_parameters <= parameter_memory[1];
        end
      end
      enh_index <= next;
      if (!(enh_valid && !enh_ready)) begin
        enh_valid <= next < enh_count && $urandom_range(99) >= enh_gap &&
                     !(next % 768 == 0 && lag_cycles < window_lag);
        enh_payload <= enh_memory[next][64:0];
        lag_cycles <= next % 768 == 0 ? lag_cycles + 1 : 0;
      end
    end
  end

  // A window's first base beat needs the bank that the pass 2 two windows back has read.
  always @(posedge clk) begin
    if (rst_n && base_valid && base_ready && base_index % 384 == 0 && base_index >= 768) begin
      if (enh_index < 768 * (base_index / 384 - 1)) begin
        $error("window %0d fill started before its bank was read", base_index / 384);
        errors++;
      end
    end
  end

  // ENGINE QUEUES
  // A forced low count falls no faster than the pushes, as a real queue's count would.
  int occupancy [ENGINES];
  int pushed [ENGINES];
  int squeeze_left = 0;
  int squeeze_value = 0;
  logic [3:0] free_q [ENGINES];

  for (genvar k = 0; k < ENGINES; k++) begin : g_free
    assign free_entries[4*k +: 4] = free_q[k];
  end

  initial begin
    for (int k = 0; k < ENGINES; k++) begin
      occupancy[k] = 0;
      pushed[k] = 0;
      free_q[k] = 4'(QUEUE_DEPTH);
    end
  end

  always @(posedge clk) begin
    automatic int low = squeeze_left > 0 ? squeeze_value : QUEUE_DEPTH;
    if (squeeze_left > 0)
      squeeze_left <= squeeze_left - 1;
    else if ($urandom_range(99) < squeeze) begin
      squeeze_left <= 1 + $urandom_range(12);
      squeeze_value <= $urandom_range(2);
    end
    for (int k = 0; k < ENGINES; k++) begin
      automatic int level = occupancy[k];
      if (push[k]) begin
        automatic logic [23:0] seen = {push_coefficient[k], push_last[k],
                                       push_residual[17*k +: 17], push_class[2*k +: 2],
                                       push_neighbors[2*k +: 2]};
        automatic logic [23:0] wanted = expect_memory[k*MAX_ENTRIES + pushed[k]];
        if (level >= QUEUE_DEPTH) begin
          $error("engine %0d push into a full queue", k);
          errors++;
        end
        if (pushed[k] >= expect_count[k] || seen !== wanted) begin
          $error("engine %0d entry %0d got %06x expected %06x", k, pushed[k], seen, wanted);
          errors++;
        end
        pushed[k] <= pushed[k] + 1;
        level++;
      end
      if (occupancy[k] > 0 && $urandom_range(99) < drain)
        level--;
      occupancy[k] <= level;
      begin
        automatic int shown = (QUEUE_DEPTH - level) < low ? (QUEUE_DEPTH - level) : low;
        automatic int floor = int'(free_q[k]) - int'(push[k]);
        free_q[k] <= 4'(shown > floor ? shown : floor);
      end
    end
  end

  // LATENCY
  // A group taken at edge A reaches its queues at edge A + 10 when no edge from A on stalls.
  int group = 0;
  int last_stall = -1;
  int exact = 0;
  int longest = 0;

  int stalls = 0;
  int spills = 0;
  logic read_before = 1'b0;

  always @(posedge clk) begin
    read_before <= |read_issue;
    if (rst_n && !advance) begin
      last_stall <= cycle;
      stalls <= stalls + 1;
      if (read_before)
        spills <= spills + 1;
    end
    if (rst_n && |push) begin
      automatic int latency = cycle - accept_cycle[group];
      if (latency > longest)
        longest <= latency;
      if (latency < LATENCY || (last_stall < accept_cycle[group] && !(!advance) &&
                                latency != LATENCY)) begin
        $error("group %0d latency %0d", group, latency);
        errors++;
      end
      if (last_stall < accept_cycle[group] && advance)
        exact <= exact + 1;
      group <= group + 1;
    end
  end

  // WINDOWS
  int windows_seen = 0;

  always @(posedge clk) begin
    if (rst_n && window_valid) begin
      if ({window_sid, 3'b000, window_init, window_number} !== window_memory[windows_seen]) begin
        $error("window %0d descriptor %h expected %h", windows_seen,
               {window_sid, 3'b000, window_init, window_number}, window_memory[windows_seen]);
        errors++;
      end
      windows_seen <= windows_seen + 1;
    end
    window_done <= rst_n && !steady && $urandom_range(199) == 0;
    if (window_done)
      done_pulses <= done_pulses + 1;
  end

  // END
  always @(posedge clk) begin
    automatic logic complete = 1'b1;
    for (int k = 0; k < ENGINES; k++)
      if (pushed[k] != expect_count[k])
        complete = 1'b0;
    if (complete && windows_seen == window_total && group == enh_count) begin
      if (status_base_errors != 8'(counts[3]) || status_enh_errors != 8'(counts[4])) begin
        $error("framing errors %0d %0d expected %0d %0d", status_base_errors,
               status_enh_errors, counts[3], counts[4]);
        errors++;
      end
      if (status_windows != 16'(done_pulses)) begin
        $error("windows completed %0d expected %0d", status_windows, done_pulses);
        errors++;
      end
      $display("groups %0d, exact latency on %0d, longest %0d, cycles %0d", group, exact,
               longest, cycle);
      $display("stall edges %0d, spill captures %0d, windows %0d", stalls, spills,
               windows_seen);
      if (errors == 0)
        $display("1 passed, 0 failed");
      else
        $display("0 passed, 1 failed");
      $finish;
    end
    if (cycle > 400000 || errors > 20) begin
      $display("stopped at cycle %0d with %0d errors, groups %0d", cycle, errors, group);
      $display("0 passed, 1 failed");
      $finish;
    end
  end

endmodule
