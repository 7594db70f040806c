// Every gated clock rises only with a rising edge of the clock that feeds its gate.
package src_gated_clock;
  realtime core_rise = -1.0;
  realtime host_rise = -1.0;
  int gates = 0;
  int rises = 0;
endpackage

module src_gated_clock_edges (
  input logic clk,
  input logic hclk
);

  always @(posedge clk) src_gated_clock::core_rise = $realtime;
  always @(posedge hclk) src_gated_clock::host_rise = $realtime;

  final $display("gated clocks: %0d gates, %0d rises checked", src_gated_clock::gates, src_gated_clock::rises);

endmodule

module src_gated_clock_check (
  input logic gated_clk
);

  string source = "";
  string edge_of;
  realtime rise;

  // The source clock's rise is recorded in the same time step, in no set order, so the
  // check looks 1 ps later.
  always @(posedge gated_clk) begin
    rise = $realtime;
    #1ps;
    edge_of = rise == src_gated_clock::core_rise ? "clk" : rise == src_gated_clock::host_rise ? "hclk" : "";
    src_gated_clock::rises++;
    if (edge_of == "") begin
      src_tb.fail($sformatf("%m: gated clock rose at %0.3f ns, with no rising edge of clk or hclk", rise));
    end else if (source == "") begin
      source = edge_of;
      src_gated_clock::gates++;
    end else if (edge_of != source) begin
      src_tb.fail($sformatf("%m: gated clock rose with %s at %0.3f ns, before with %s", edge_of, rise, source));
    end
  end

endmodule

bind src_top src_gated_clock_edges u_gated_clock_edges (.clk(clk), .hclk(hclk));
bind ICGx1_ASAP7_75t_R src_gated_clock_check u_gated_clock_check (.gated_clk(GCLK));
