// The kit's clock gate, as its Liberty state table gives it.
module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule

// The macros' read data is left open here. spill.sby ties it to the harness's inputs
// macro_word_0 to 2, the same for both banks, so the proof holds for any data they return.
module src_sram_128x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);
endmodule

module harness (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        advance,
  input logic        read_issue,
  input logic [1:0]  read_macro,
  input logic        next_read_select,
  input logic [1:0]  next_read_macro,
  input logic [6:0]  next_read_row,
  input logic        fill_load,
  input logic [1:0]  fill_macro,
  input logic [6:0]  fill_row,
  input logic [63:0] fill_data,
  input logic        writeback_load,
  input logic [1:0]  writeback_macro,
  input logic [6:0]  writeback_row,
  input logic [63:0] writeback_data,
  input logic [63:0] macro_word_0,
  input logic [63:0] macro_word_1,
  input logic [63:0] macro_word_2
);
  logic [63:0] read_data;
  logic [63:0] read_data_mut;

  src_bank u_gold (.read_data(read_data), .*);
  src_bank_mut u_mutant (.read_data(read_data_mut), .*);

  // Reads are issued only on advancing edges (src_seq: issue = advance_q && enh_beat_valid).
  always @* assume (!read_issue || advance);

  reg started = 1'b0;
  always @(posedge clk) started <= 1'b1;
  always @* if (!started) assume (!rst_n);

  // The lanes take this bank's word at the advancing edge after the one that follows its read
  // (E1 issue, E2 read data, E3 bank select), as the sequencer's tag pipeline does.
  reg issued_1 = 1'b0;
  reg issued_2 = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      issued_1 <= 1'b0;
      issued_2 <= 1'b0;
    end else if (advance) begin
      issued_1 <= read_issue;
      issued_2 <= issued_1;
    end
  end

`ifdef EVERY_EDGE
  always @* if (started && rst_n && advance) assert (read_data == read_data_mut);
`else
  always @* if (started && rst_n && advance && issued_2) assert (read_data == read_data_mut);
`endif
  always @* cover (started && rst_n && advance && issued_2 && u_mutant.spill_valid && !u_gold.spill_valid);
endmodule
