// Shared bench for the configuration and crossing units, included inside a test module.

import src_pkg::*;

localparam int CLK_HALF = 500;                 // ps
localparam int HCLK_HALF = 1250;               // ps
localparam int DRIVE_DELAY = 100;              // ps after a rising hclk edge
localparam int SET_BITS_TOTAL = STREAMS * PARAMETER_BITS;
localparam logic [11:0] ADDRESS_ID = 12'h000;
localparam logic [11:0] ADDRESS_CTRL = 12'h004;
localparam logic [11:0] ADDRESS_APPLY = 12'h008;
localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
localparam logic [11:0] ADDRESS_WINDOWS = 12'h010;
localparam logic [11:0] ADDRESS_QP = 12'h040;
localparam logic [PARAMETER_BITS-1:0] QP_RESET = {6'd20, 6'd26, 6'd32};
localparam logic [SET_BITS_TOTAL-1:0] DEFAULT_SET = {STREAMS{QP_RESET}};

// CLOCKS AND RESETS
logic clk = 1'b0;
logic hclk = 1'b0;
logic rst_n = 1'b0;
logic hresetn = 1'b0;
logic test_mode = 1'b0;
logic scan_en = 1'b0;
int   hclk_jitter = 10;                        // ps either way on each half period

initial begin
  #($urandom_range(0, 999));
  forever begin
    #(CLK_HALF) clk = ~clk;
  end
end

initial begin
  #($urandom_range(0, 2499));
  forever begin
    #(HCLK_HALF + $urandom_range(0, 2 * hclk_jitter) - hclk_jitter) hclk = ~hclk;
  end
end

// AHB SIGNALS
logic        hsel = 1'b0;
logic [11:0] haddr = '0;
logic [1:0]  htrans = 2'b00;
logic        hwrite = 1'b0;
logic [2:0]  hsize = 3'b010;
logic [31:0] hwdata = '0;
logic        hready = 1'b1;
logic        hreadyout;
logic        hresp;
logic [31:0] hrdata;
logic        irq;

// CORE STATUS INPUTS
logic [15:0] status_windows = '0;
logic [7:0]  status_base_errors = '0;
logic [7:0]  status_enh_errors = '0;

// UNITS
logic                      rst_sync_n;
logic [SET_BITS_TOTAL-1:0] shadow_parameters;
logic [SET_BITS_TOTAL-1:0] active_parameters;
logic                      apply_request;
logic                      apply_pending;
logic                      apply_done;
logic                      core_in_reset;
logic                      snapshot_valid;
logic [31:0]               snapshot_data;

src_reset_sync u_reset_sync (
  .clk        (clk),
  .rst_n      (rst_n),
  .test_mode  (test_mode),
  .rst_sync_n (rst_sync_n)
);

src_ahb_regs u_ahb (
  .hclk              (hclk),
  .hresetn           (hresetn),
  .hsel              (hsel),
  .haddr             (haddr),
  .htrans            (htrans),
  .hwrite            (hwrite),
  .hsize             (hsize),
  .hwdata            (hwdata),
  .hready            (hready),
  .hreadyout         (hreadyout),
  .hresp             (hresp),
  .hrdata            (hrdata),
  .irq               (irq),
  .shadow_parameters (shadow_parameters),
  .apply_request     (apply_request),
  .apply_pending     (apply_pending),
  .apply_done        (apply_done),
  .core_in_reset     (core_in_reset),
  .snapshot_valid    (snapshot_valid),
  .snapshot_data     (snapshot_data)
);

src_cdc u_cdc (
  .hclk               (hclk),
  .hresetn            (hresetn),
  .clk                (clk),
  .rst_n              (rst_sync_n),
  .scan_en            (scan_en),
  .shadow_parameters  (shadow_parameters),
  .apply_request      (apply_request),
  .apply_pending      (apply_pending),
  .apply_done         (apply_done),
  .core_in_reset      (core_in_reset),
  .snapshot_valid     (snapshot_valid),
  .snapshot_data      (snapshot_data),
  .active_parameters  (active_parameters),
  .status_windows     (status_windows),
  .status_base_errors (status_base_errors),
  .status_enh_errors  (status_enh_errors)
);

// CHECKS
int error_count = 0;

task automatic check(input bit condition, input string message);
  if (!condition) begin
    error_count++;
    $display("FAIL %0t ps: %s", $time, message);
    if (error_count > 20) $fatal(1, "too many failures");
  end
endtask

task automatic finish_test(input string name);
  if (error_count != 0) $fatal(1, "%s: %0d failures", name, error_count);
  $display("PASS %s", name);
  $finish;
endtask

always @(posedge hclk) begin
  if (hresetn) begin
    check(hreadyout === 1'b1 && hresp === 1'b0, "hreadyout low or ERROR response");
  end
end

// AHB MASTER
// Every task starts and ends DRIVE_DELAY after a rising hclk edge.
logic [11:0] queue_address[$];
logic        queue_write[$];
logic [31:0] queue_data[$];
logic [31:0] queue_result[$];

task automatic next_edge();
  @(posedge hclk);
  #(DRIVE_DELAY);
endtask

task automatic ahb_address(input logic [11:0] address, input logic write);
  hsel = 1'b1;
  htrans = 2'b10;
  hwrite = write;
  haddr = address;
endtask

task automatic ahb_idle();
  hsel = 1'b0;
  htrans = 2'b00;
  hwrite = 1'b0;
  haddr = $urandom();
endtask

task automatic queue_transfer(input logic [11:0] address, input logic write, input logic [31:0] data);
  queue_address.push_back(address);
  queue_write.push_back(write);
  queue_data.push_back(data);
endtask

// Runs the queued transfers back to back and collects the read data
task automatic ahb_run();
  int count;
  count = queue_address.size();
  queue_result = {};
  for (int index = 0; index <= count; index++) begin
    if (index > 0) begin
      queue_result.push_back(hrdata);
      hwdata = queue_write[index-1] ? queue_data[index-1] : $urandom();
    end
    if (index < count) begin
      ahb_address(queue_address[index], queue_write[index]);
    end else begin
      ahb_idle();
    end
    next_edge();
  end
  queue_address = {};
  queue_write = {};
  queue_data = {};
endtask

task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
  queue_transfer(address, 1'b1, data);
  ahb_run();
endtask

task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
  queue_transfer(address, 1'b0, '0);
  ahb_run();
  data = queue_result[0];
endtask

// PARAMETER SETS
function automatic logic [31:0] register_value(input logic [PARAMETER_BITS-1:0] parameters);
  return {10'b0, parameters[17:12], 2'b0, parameters[11:6], 2'b0, parameters[5:0]};
endfunction

function automatic logic [SET_BITS_TOTAL-1:0] random_set();
  logic [SET_BITS_TOTAL-1:0] set;
  for (int field = 0; field < 3 * STREAMS; field++) begin
    set[6*field +: 6] = 6'($urandom_range(0, 51));
  end
  return set;
endfunction

task automatic queue_set(input logic [SET_BITS_TOTAL-1:0] set);
  for (int stream = 0; stream < STREAMS; stream++) begin
    queue_transfer(ADDRESS_QP + 12'(4 * stream), 1'b1,
                   register_value(set[stream*PARAMETER_BITS +: PARAMETER_BITS]));
  end
endtask

task automatic write_set(input logic [SET_BITS_TOTAL-1:0] set);
  queue_set(set);
  ahb_run();
endtask

task automatic wait_not_pending(input int limit);
  logic [31:0] status;
  for (int attempt = 0; attempt < limit; attempt++) begin
    ahb_read(ADDRESS_STATUS, status);
    if (!status[3]) return;
  end
  check(1'b0, "apply still pending");
endtask

task automatic apply_set(input logic [SET_BITS_TOTAL-1:0] set);
  write_set(set);
  ahb_write(ADDRESS_APPLY, 32'h1);
  wait_not_pending(40);
endtask

task automatic wait_hclk(input int cycles);
  repeat (cycles) next_edge();
endtask

task automatic power_up();
  rst_n = 1'b0;
  hresetn = 1'b0;
  wait_hclk(10);
  rst_n = 1'b1;
  wait_hclk(10);
  hresetn = 1'b1;
endtask
