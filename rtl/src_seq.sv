// Window and pass order, bank roles, framing checks and the pipeline stall.
module src_seq
  import src_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // base port and fill
  input  logic                  base_fire,          // beat taken at the port
  output logic                  base_hold,
  input  logic                  base_beat_valid,    // beat leaving the input register
  input  logic [3:0]            base_beat_sid,
  input  logic                  base_beat_init,
  input  logic                  base_beat_last,

  // enhancement port and E1
  input  logic                  enh_fire,           // beat taken at the port
  output logic                  enh_hold,
  input  logic                  enh_beat_valid,     // group waiting at E0
  input  logic                  enh_beat_last,
  output logic                  advance,            // every stage moves on this edge

  // banks
  output logic [2:0]            fill_load,
  output logic [1:0]            fill_macro,
  output logic [6:0]            fill_row,
  output logic [2:0]            read_issue,
  output logic [1:0]            read_macro,
  output logic [2:0]            next_read_select,
  output logic [1:0]            next_read_macro,
  output logic [6:0]            next_read_row,
  output logic [2:0]            writeback_load,
  output logic [1:0]            writeback_macro,
  output logic [6:0]            writeback_row,

  // lanes
  output logic [2:0]            bank_select,        // E2
  output logic [6:0]            scale,              // E3
  output logic [3:0]            scale_shift,        // E3
  output logic [14:0]           quant,              // E5
  output logic [3:0]            quant_shift,        // E5

  // context select and routing, E8
  output logic                  group_valid,
  output logic                  group_last,
  output logic [2:0]            group_engine,
  output logic                  group_column_zero,
  output logic                  group_row_zero,
  output logic [2:0]            group_column,

  // engines
  input  logic [ENGINES*4-1:0]  free_entries,
  input  logic [ENGINES-1:0]    push,

  // windows and status
  output logic                  window_valid,
  output logic [3:0]            window_sid,
  output logic                  window_init,
  output logic [15:0]           window_number,
  input  logic                  window_done,
  input  logic [STREAMS*PARAMETER_BITS-1:0] active_parameters,
  output logic [15:0]           status_windows,
  output logic [7:0]            status_base_errors,
  output logic [7:0]            status_enh_errors
);

  localparam logic [8:0] LAST_WORD = 9'(WINDOW_WORDS - 1);

  typedef struct packed {
    logic       valid;
    logic       layer;                // 0 for pass 1
    logic [8:0] word;
    logic [1:0] bank;                 // bank read by the pass
    logic [6:0]  scale;
    logic [3:0]  scale_shift;
    logic [14:0] quant;
    logic [3:0]  quant_shift;
  } tag_t;

  function automatic logic [6:0] scale_of(input logic [5:0] qp);
    case (qp % 6'd6)
      6'd0:    return 7'd40;
      6'd1:    return 7'd45;
      6'd2:    return 7'd51;
      6'd3:    return 7'd57;
      6'd4:    return 7'd64;
      default: return 7'd72;
    endcase
  endfunction

  function automatic logic [14:0] quant_of(input logic [5:0] qp);
    case (qp % 6'd6)
      6'd0:    return 15'd26214;
      6'd1:    return 15'd23302;
      6'd2:    return 15'd20560;
      6'd3:    return 15'd18396;
      6'd4:    return 15'd16384;
      default: return 15'd14564;
    endcase
  endfunction

  function automatic logic [1:0] bank_plus(input logic [1:0] bank, input logic [1:0] step);
    logic [2:0] sum;
    sum = 3'(bank) + 3'(step);
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  function automatic logic [8:0] beat_next(input logic [8:0] beat);
    return (beat == LAST_WORD) ? 9'd0 : beat + 9'd1;
  endfunction

  // BASE PORT
  // A window's first beat is refused at the port until a bank is free, so every beat in the
  // input register can be written at once.
  logic [8:0] base_port_beat;
  logic [8:0] base_port_beat_next;
  logic [1:0] owned;                  // windows holding a bank for fill or passes
  logic [1:0] owned_next;
  logic       read_done;

  assign base_port_beat_next = base_fire ? beat_next(base_port_beat) : base_port_beat;
  assign owned_next = owned + 2'(base_fire && base_port_beat == 9'd0) - 2'(read_done);
  assign base_hold = (base_port_beat_next == 9'd0) && (owned_next == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_port_beat <= '0;
      owned <= '0;
    end else begin
      base_port_beat <= base_port_beat_next;
      owned <= owned_next;
    end
  end

  // FILL
  logic [8:0]  fill_beat;
  logic [1:0]  fill_bank;
  logic        fill_done;
  logic [3:0]  window_sids [3];       // stream of the window filled into each bank
  logic [15:0] window_count;
  logic [STREAMS-1:0] stream_flags;
  logic [7:0]  base_errors;
  logic        window_start;
  logic        window_clock;

  assign fill_done = base_beat_valid && fill_beat == LAST_WORD;
  assign window_start = base_beat_valid && fill_beat == 9'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_beat <= '0;
      fill_bank <= '0;
      base_errors <= '0;
      window_valid <= 1'b0;
    end else begin
      window_valid <= window_start;
      if (base_beat_valid) begin
        fill_beat <= beat_next(fill_beat);
        if (fill_done)
          fill_bank <= bank_plus(fill_bank, 2'd2);
        if (base_beat_last != (fill_beat == LAST_WORD))
          base_errors <= base_errors + 8'd1;
      end
    end
  end

  // window registers, loaded at a window's first beat
  src_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (window_start || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (window_clock)
  );

  // Groups gated with their reset still test their load condition. Otherwise a bench
  // that releases rst_n on a clock edge loads them through a gate the reset opened.
  always_ff @(posedge window_clock) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 3; bank++)
        window_sids[bank] <= '0;
      window_count <= '0;
      stream_flags <= '0;
      window_sid <= '0;
      window_init <= 1'b0;
      window_number <= '0;
    end else if (window_start) begin
      window_sids[fill_bank] <= base_beat_sid;
      window_count <= window_count + 16'd1;
      stream_flags[base_beat_sid] <= 1'b1;
      window_sid <= base_beat_sid;
      window_init <= base_beat_init || !stream_flags[base_beat_sid];
      window_number <= window_count;
    end
  end

  for (genvar b = 0; b < 3; b++) begin : g_fill
    assign fill_load[b] = base_beat_valid && fill_bank == 2'(b);
  end

  assign fill_macro = fill_beat[8:7];
  assign fill_row = fill_beat[6:0];

  // ENHANCEMENT PORT
  // A pass 1 beat is refused at the port until its window is filled, and its window's
  // parameters are taken when its first beat is taken.
  logic [8:0]  enh_port_beat;
  logic [8:0]  enh_port_beat_next;
  logic        enh_port_layer;
  logic        enh_port_layer_next;
  logic [1:0]  enh_port_bank;         // bank filled for the window at the port
  logic [1:0]  filled;                // filled windows whose beats are not all taken
  logic [1:0]  filled_next;
  logic        enh_port_end;
  logic        enh_port_first;
  logic        port_clock;
  logic [PARAMETER_BITS-1:0] port_parameters;

  assign enh_port_end = enh_fire && enh_port_beat == LAST_WORD;
  assign enh_port_beat_next = enh_fire ? beat_next(enh_port_beat) : enh_port_beat;
  assign enh_port_layer_next = enh_port_end ? !enh_port_layer : enh_port_layer;
  assign filled_next = filled + 2'(fill_done) - 2'(enh_port_end && enh_port_layer);
  assign enh_hold = !enh_port_layer_next && filled_next == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enh_port_beat <= '0;
      enh_port_layer <= 1'b0;
      enh_port_bank <= '0;
      filled <= '0;
    end else begin
      enh_port_beat <= enh_port_beat_next;
      enh_port_layer <= enh_port_layer_next;
      filled <= filled_next;
      if (enh_port_end && enh_port_layer)
        enh_port_bank <= bank_plus(enh_port_bank, 2'd2);
    end
  end

  // port parameters
  // The gate opens while the port waits for a window's first beat, and enh_fire still
  // selects the load, because enh_valid comes from the port too late for a gate enable.
  assign enh_port_first = !enh_port_layer && enh_port_beat == 9'd0;

  src_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (enh_port_first || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (port_clock)
  );

  always_ff @(posedge port_clock) begin
    if (!rst_n)
      port_parameters <= '0;
    else if (enh_fire)
      port_parameters <= active_parameters[PARAMETER_BITS*window_sids[enh_port_bank] +: PARAMETER_BITS];
  end

  // E1 ISSUE
  logic        advance_q;
  logic        issue;
  logic [8:0]  read_beat;
  logic        read_layer;
  logic [1:0]  read_bank;
  logic [8:0]  read_beat_next;
  logic [1:0]  read_bank_next;
  logic        read_end;
  logic [PARAMETER_BITS-1:0] pass_parameters;
  logic [PARAMETER_BITS-1:0] group_parameters;
  logic [5:0]  base_qp;
  logic [5:0]  enh_qp;
  logic [7:0]  enh_errors;
  logic        pass_start;
  logic        pass_clock;

  assign issue = advance_q && enh_beat_valid;
  assign pass_start = issue && !read_layer && read_beat == 9'd0;
  assign read_end = issue && read_beat == LAST_WORD;
  assign read_done = read_end && read_layer;
  assign read_beat_next = issue ? beat_next(read_beat) : read_beat;
  assign read_bank_next = read_end ? bank_plus(read_bank, 2'd1) : read_bank;

  assign group_parameters = (!read_layer && read_beat == 9'd0) ? port_parameters : pass_parameters;
  assign base_qp = read_layer ? group_parameters[11:6] : group_parameters[5:0];
  assign enh_qp = read_layer ? group_parameters[17:12] : group_parameters[11:6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_beat <= '0;
      read_layer <= 1'b0;
      read_bank <= '0;
      enh_errors <= '0;
    end else begin
      read_beat <= read_beat_next;
      read_bank <= read_bank_next;
      if (read_end)
        read_layer <= !read_layer;
      if (issue && enh_beat_last != (read_beat == LAST_WORD))
        enh_errors <= enh_errors + 8'd1;
    end
  end

  // pass parameters
  src_clock_gate u_pass_gate (
    .clk       (clk),
    .enable    (pass_start || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (pass_clock)
  );

  always_ff @(posedge pass_clock) begin
    if (!rst_n)
      pass_parameters <= '0;
    else if (pass_start)
      pass_parameters <= port_parameters;
  end

  for (genvar b = 0; b < 3; b++) begin : g_read
    assign read_issue[b] = issue && read_bank == 2'(b);
    assign next_read_select[b] = read_bank_next == 2'(b);
  end

  assign read_macro = read_beat[8:7];
  assign next_read_macro = read_beat_next[8:7];
  assign next_read_row = read_beat_next[6:0];

  // E1 TO E6 TAGS
  tag_t tag [1:6];
  tag_t tag_issue;

  always_comb begin
    tag_issue.valid = issue;
    tag_issue.layer = read_layer;
    tag_issue.word = read_beat;
    tag_issue.bank = read_bank;
    tag_issue.scale = scale_of(base_qp);
    tag_issue.scale_shift = 4'(base_qp / 6'd6);
    tag_issue.quant = quant_of(enh_qp);
    tag_issue.quant_shift = 4'(enh_qp / 6'd6);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 6; stage++)
        tag[stage] <= '0;
    end else if (advance_q) begin
      tag[1] <= tag_issue;
      for (int s = 2; s <= 6; s++)
        tag[s] <= tag[s-1];
    end
  end

  for (genvar b = 0; b < 3; b++) begin : g_select
    assign bank_select[b] = tag[2].bank == 2'(b);
  end

  assign scale = tag[3].scale;
  assign scale_shift = tag[3].scale_shift;
  assign quant = tag[5].quant;
  assign quant_shift = tag[5].quant_shift;

  // E7 POSITION AND ENGINES
  logic             luma;
  logic [4:0]       row_6;
  logic [2:0]       column_6;
  logic [2:0]       engine_6;
  logic [ENGINES-1:0] targets_6;

  assign luma = !tag[6].word[8];
  assign row_6 = luma ? tag[6].word[7:3] : {1'b0, tag[6].word[5:2]};
  assign column_6 = luma ? tag[6].word[2:0] : {1'b0, tag[6].word[1:0]};
  assign engine_6 = 3'((6'({column_6, 2'b00}) + 6'(row_6)) % 6'(ENGINES));

  always_comb begin
    for (int k = 0; k < ENGINES; k++)
      targets_6[k] = tag[6].valid && ((tag[6].word == LAST_WORD) ||
                     ((k + ENGINES - int'(engine_6)) % ENGINES < 4));
  end

  logic               valid_7;
  logic               layer_7;
  logic [8:0]         word_7;
  logic [1:0]         bank_7;         // bank that takes the write-back
  logic               last_7;
  logic [2:0]         engine_7;
  logic               column_zero_7;
  logic               row_zero_7;
  logic [2:0]         column_7;
  logic [ENGINES-1:0] targets_7;
  logic [ENGINES-1:0] targets_8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_7 <= 1'b0;
      layer_7 <= 1'b0;
      word_7 <= '0;
      bank_7 <= '0;
      last_7 <= 1'b0;
      engine_7 <= '0;
      column_zero_7 <= 1'b0;
      row_zero_7 <= 1'b0;
      column_7 <= '0;
      targets_7 <= '0;
      group_valid <= 1'b0;
      group_last <= 1'b0;
      group_engine <= '0;
      group_column_zero <= 1'b0;
      group_row_zero <= 1'b0;
      group_column <= '0;
      targets_8 <= '0;
    end else if (advance_q) begin
      valid_7 <= tag[6].valid;
      layer_7 <= tag[6].layer;
      word_7 <= tag[6].word;
      bank_7 <= bank_plus(tag[6].bank, 2'd1);
      last_7 <= tag[6].word == LAST_WORD;
      engine_7 <= engine_6;
      column_zero_7 <= column_6 == 3'd0;
      row_zero_7 <= row_6 == 5'd0;
      column_7 <= column_6;
      targets_7 <= targets_6;
      group_valid <= valid_7;
      group_last <= last_7;
      group_engine <= engine_7;
      group_column_zero <= column_zero_7;
      group_row_zero <= row_zero_7;
      group_column <= column_7;
      targets_8 <= targets_7;
    end
  end

  // PASS 1 WRITE-BACK
  for (genvar b = 0; b < 3; b++) begin : g_writeback
    assign writeback_load[b] = advance_q && valid_7 && !layer_7 && bank_7 == 2'(b);
  end

  assign writeback_macro = word_7[8:7];
  assign writeback_row = word_7[6:0];

  // STALL
  // free_entries lags by one edge and the push registers add one more entry, so the group
  // that would reach the push registers next must fit beside both pushes in flight.
  logic [ENGINES-1:0] short_queue;
  logic [ENGINES-1:0] targets_next;

  assign targets_next = advance_q ? targets_7 : targets_8;

  always_comb begin
    for (int k = 0; k < ENGINES; k++)
      short_queue[k] = targets_next[k] &&
                       (free_entries[4*k +: 4] <= 4'(push[k]) + 4'(advance_q && targets_8[k]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      advance_q <= 1'b1;
    else
      advance_q <= !(|short_queue);
  end

  assign advance = advance_q;

  // STATUS
  logic status_clock;

  src_clock_gate u_status_gate (
    .clk       (clk),
    .enable    (window_done || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (status_clock)
  );

  always_ff @(posedge status_clock) begin
    if (!rst_n)
      status_windows <= '0;
    else if (window_done)
      status_windows <= status_windows + 16'd1;
  end

  assign status_base_errors = base_errors;
  assign status_enh_errors = enh_errors;

  // CHECKS
  // Before rst_n has passed the synchronizer, rst_n here and the state are random, so the checks
  // start with the first reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
    if (rst_n && checks_armed) begin
      for (int k = 0; k < ENGINES; k++) begin
        assert (free_entries[4*k +: 4] <= 4'(QUEUE_DEPTH));
        assert (!(push[k] && free_entries[4*k +: 4] == 4'd0));
      end
      assert (!(base_fire && base_port_beat == 9'd0 && owned == 2'd2));
      assert (!(enh_fire && !enh_port_layer && filled == 2'd0));
    end
  end

endmodule
