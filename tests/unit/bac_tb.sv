// Engine bench: pushes queue entries, serves context sets and checks words and saved sets.
`timescale 1ns / 1ps

module bac_tb;

  localparam int INDEX = 2;
  localparam int MAX_ENTRIES = 65536;
  localparam int MAX_PASSES = 256;
  localparam int MAX_WORDS = 16384;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         push = 1'b0;
  logic [16:0]  push_residual = '0;
  logic [1:0]   push_class = '0;
  logic [1:0]   push_neighbors = '0;
  logic         push_coefficient = 1'b0;
  logic         push_last = 1'b0;
  logic [3:0]   free_entries;
  logic         context_load_ready;
  logic         context_load_valid = 1'b0;
  logic [111:0] context_load_data = '0;
  logic         context_save_valid;
  logic [111:0] context_save_data;
  logic         context_save_ready = 1'b0;
  logic         word_valid;
  logic [63:0]  word_data;
  logic         word_ready = 1'b0;

  src_bac #(.INDEX(INDEX)) u_dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .push               (push),
    .push_residual      (push_residual),
    .push_class         (push_class),
    .push_neighbors     (push_neighbors),
    .push_coefficient   (push_coefficient),
    .push_last          (push_last),
    .free_entries       (free_entries),
    .context_load_ready (context_load_ready),
    .context_load_valid (context_load_valid),
    .context_load_data  (context_load_data),
    .context_save_valid (context_save_valid),
    .context_save_data  (context_save_data),
    .context_save_ready (context_save_ready),
    .word_valid         (word_valid),
    .word_data          (word_data),
    .word_ready         (word_ready)
  );

  always #0.5 clk = !clk;

  // VECTORS
  logic [22:0]  entries [MAX_ENTRIES];
  logic [111:0] loads [MAX_PASSES];
  logic [111:0] saves [MAX_PASSES];
  logic [63:0]  words [MAX_WORDS];
  logic [31:0]  counts [4];
  string        directory;
  int           push_percent = 100;
  int           word_percent = 100;
  int           save_percent = 100;
  int           load_percent = 100;
  int           rate_limit = -1;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors directory");
    end
    void'($value$plusargs("push_percent=%d", push_percent));
    void'($value$plusargs("word_percent=%d", word_percent));
    void'($value$plusargs("save_percent=%d", save_percent));
    void'($value$plusargs("load_percent=%d", load_percent));
    void'($value$plusargs("rate_limit=%d", rate_limit));
    $readmemh({directory, "/entries.hex"}, entries);
    $readmemh({directory, "/loads.hex"}, loads);
    $readmemh({directory, "/saves.hex"}, saves);
    $readmemh({directory, "/words.hex"}, words);
    $readmemh({directory, "/counts.hex"}, counts);
  end

  // DRIVERS
  int entry_index = 0;
  int load_index = 0;
  int save_index = 0;
  int word_index = 0;
  int errors = 0;
  int cycle = 0;
  int first_push = -1;
  int last_word = 0;
  int hold_cycles = 0;
  int forwards = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      push = 1'b0;
      if (entry_index < int'(counts[0]) && free_entries != '0 && $urandom_range(99) < push_percent) begin
        push = 1'b1;
        {push_coefficient, push_last, push_class, push_neighbors, push_residual} = entries[entry_index];
        if (first_push < 0) begin
          first_push = cycle;
        end
      end
      if (!context_load_valid && load_index < int'(counts[1]) && $urandom_range(99) < load_percent) begin
        context_load_valid = 1'b1;
        context_load_data = loads[load_index];
      end
      context_save_ready = $urandom_range(99) < save_percent;
      word_ready = $urandom_range(99) < word_percent;
    end
  end

  // CHECKS
  logic [63:0]  last_word_data;
  logic         last_word_stalled = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (u_dut.hold) begin
        hold_cycles <= hold_cycles + 1;
      end
      if (u_dut.forward) begin
        forwards <= forwards + 1;
      end
      if (push) begin
        entry_index <= entry_index + 1;
      end
      if (context_load_valid && context_load_ready) begin
        load_index <= load_index + 1;
        context_load_valid <= 1'b0;
      end
      if (context_save_valid && context_save_ready) begin
        if (context_save_data !== saves[save_index]) begin
          $display("ERROR saved set %0d: %h expected %h", save_index, context_save_data, saves[save_index]);
          errors <= errors + 1;
        end
        save_index <= save_index + 1;
      end
      if (last_word_stalled && (!word_valid || word_data !== last_word_data)) begin
        $display("ERROR word changed while stalled at cycle %0d", cycle);
        errors <= errors + 1;
      end
      last_word_stalled <= word_valid && !word_ready;
      last_word_data <= word_data;
      if (word_valid && word_ready) begin
        if (word_data !== words[word_index]) begin
          $display("ERROR word %0d: %h expected %h", word_index, word_data, words[word_index]);
          errors <= errors + 1;
        end
        word_index <= word_index + 1;
        last_word <= cycle;
      end
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    fork
      begin
        wait (word_index == int'(counts[2]) && save_index == int'(counts[1]));
      end
      begin
        repeat (4000000) @(posedge clk);
        $display("ERROR timeout: words %0d of %0d, saves %0d", word_index, counts[2], save_index);
        errors = errors + 1;
      end
    join_any
    repeat (20) @(posedge clk);
    if (word_valid || context_save_valid || u_dut.queue_count != '0) begin
      $display("ERROR engine not idle at the end");
      errors = errors + 1;
    end
    $display("entries %0d passes %0d words %0d bins %0d forwarded %0d cycles %0d hold %0d overhead %0d",
             counts[0], counts[1], counts[2], counts[3], forwards, last_word - first_push, hold_cycles,
             last_word - first_push - hold_cycles - int'(counts[3]));
    if (rate_limit >= 0 && last_word - first_push - hold_cycles - int'(counts[3]) > rate_limit) begin
      $display("ERROR throughput: more than %0d idle cycles", rate_limit);
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
