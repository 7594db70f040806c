// Four-state check that no control output of src_top is unknown after reset.
`timescale 1ns/1ps
module reset_x_tb;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic bad = 1'b0;

  wire base_ready;
  wire enh_ready;
  wire bs_valid;
  wire bs_last;
  wire [63:0] bs_data;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire irq;
  wire [15:0] scan_out;

  always #0.5 clk = ~clk;
  always #1.25 hclk = ~hclk;

  src_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .base_valid(1'b0),
    .base_ready(base_ready),
    .base_data(64'd0),
    .base_sid(4'd0),
    .base_init(1'b0),
    .base_last(1'b0),
    .enh_valid(1'b0),
    .enh_ready(enh_ready),
    .enh_data(64'd0),
    .enh_last(1'b0),
    .bs_valid(bs_valid),
    .bs_ready(1'b1),
    .bs_data(bs_data),
    .bs_last(bs_last),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(1'b0),
    .haddr(12'd0),
    .htrans(2'd0),
    .hwrite(1'b0),
    .hsize(3'd2),
    .hwdata(32'd0),
    .hready(1'b1),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  task automatic check(input string name, input logic value);
    if ($isunknown(value)) begin
      $display("RESET_X FAIL %s is %b at %0t", name, value, $time);
      bad = 1'b1;
    end
  endtask

  // RESET AT MINIMUM LENGTH
  initial begin
    repeat (16) @(posedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (8) @(posedge hclk);
    hresetn = 1'b1;
  end

  // CONTROL OUTPUTS AFTER RESET
  initial begin
    #40;
    repeat (200) begin
      @(negedge clk);
      check("base_ready", base_ready);
      check("enh_ready", enh_ready);
      check("bs_valid", bs_valid);
      check("bs_last", bs_last);
      check("hreadyout", hreadyout);
      check("hresp", hresp);
      check("irq", irq);
      for (int chain = 0; chain < 16; chain++) begin
        check("scan_out", scan_out[chain]);
      end
    end
    if (bad) begin
      $display("RESET_X FAIL");
      $finish(1);
    end
    $display("RESET_X PASS");
    $finish;
  end

endmodule
