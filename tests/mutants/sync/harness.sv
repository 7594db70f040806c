module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule

// AHB slave and crossing of src_top, once with the original and once with the mutated synchronizer.
module side #(parameter bit MUTANT = 0) (
  input  logic        hclk, hresetn, clk, core_rst_n, scan_en,
  input  logic        hsel, input logic [11:0] haddr, input logic [1:0] htrans, input logic hwrite,
  input  logic [2:0]  hsize, input logic [31:0] hwdata, input logic hready,
  input  logic [15:0] status_windows, input logic [7:0] status_base_errors, input logic [7:0] status_enh_errors,
  output logic        hreadyout, hresp, irq, output logic [31:0] hrdata,
  output logic [16*18-1:0] active_parameters
);
  logic [16*18-1:0] shadow_parameters;
  logic apply_request, apply_pending, apply_done, core_in_reset, snapshot_valid;
  logic [31:0] snapshot_data;
  src_ahb_regs u_ahb (.*);
  if (MUTANT) begin : g_mut
    src_cdc_mut u_cdc (.rst_n(core_rst_n), .*);
  end else begin : g_gold
    src_cdc u_cdc (.rst_n(core_rst_n), .*);
  end
endmodule

module harness (
  input logic        hclk, hresetn, clk, core_rst_n, scan_en,
  input logic        hsel, input logic [11:0] haddr, input logic [1:0] htrans, input logic hwrite,
  input logic [2:0]  hsize, input logic [31:0] hwdata, input logic hready,
  input logic [15:0] status_windows, input logic [7:0] status_base_errors, input logic [7:0] status_enh_errors
);
  logic hreadyout_0, hresp_0, irq_0, hreadyout_1, hresp_1, irq_1;
  logic [31:0] hrdata_0, hrdata_1;
  logic [16*18-1:0] active_0, active_1;

  side #(0) u_gold (.hreadyout(hreadyout_0), .hresp(hresp_0), .irq(irq_0), .hrdata(hrdata_0),
                    .active_parameters(active_0), .*);
  side #(1) u_mutant (.hreadyout(hreadyout_1), .hresp(hresp_1), .irq(irq_1), .hrdata(hrdata_1),
                      .active_parameters(active_1), .*);

  // Functional mode, and hresetn held for its minimum of 8 hclk edges once sampled low.
  always @* assume (!scan_en);
  reg [3:0] low_edges = 4'd0;
  always @(posedge hclk) low_edges <= hresetn ? 4'd0 : (low_edges == 4'd15 ? low_edges : low_edges + 4'd1);
`ifndef SHORT_RESET
  always @* if (low_edges != 0 && low_edges < 4'd8) assume (!hresetn);
`endif

  always @* assert (hreadyout_0 == hreadyout_1 && hresp_0 == hresp_1 && irq_0 == irq_1 && hrdata_0 == hrdata_1 &&
                    active_0 == active_1);
  // The mutant's own difference, reached under the same assumptions
  always @* cover (u_gold.core_in_reset != u_mutant.core_in_reset);
endmodule
