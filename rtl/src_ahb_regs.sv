// AHB-Lite slave and register file of the refinement coder.
module src_ahb_regs
  import src_pkg::*;
(
  input  logic                               hclk,
  input  logic                               hresetn,
  input  logic                               hsel,
  input  logic [11:0]                        haddr,
  input  logic [1:0]                         htrans,
  input  logic                               hwrite,
  input  logic [2:0]                         hsize,
  input  logic [31:0]                        hwdata,
  input  logic                               hready,
  output logic                               hreadyout,
  output logic                               hresp,
  output logic [31:0]                        hrdata,
  output logic                               irq,
  output logic [STREAMS*PARAMETER_BITS-1:0]  shadow_parameters,
  output logic                               apply_request,
  input  logic                               apply_pending,
  input  logic                               apply_done,
  input  logic                               core_in_reset,
  input  logic                               snapshot_valid,
  input  logic [31:0]                        snapshot_data
);

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_APPLY = 10'h002;
  localparam logic [9:0] ADDRESS_STATUS = 10'h003;
  localparam logic [9:0] ADDRESS_WINDOWS = 10'h004;
  localparam logic [5:0] ADDRESS_QP = 6'h01;                 // word addresses 0x10 to 0x1F
  localparam logic [31:0] ID_VALUE = 32'h5352_0120 + ENGINES;   // bits 7:4: revision 2
  localparam logic [PARAMETER_BITS-1:0] QP_RESET = {6'd20, 6'd26, 6'd32};
  localparam logic [5:0] QP_MAXIMUM = 6'd51;

  function automatic logic [5:0] limit_qp(input logic [5:0] value);
    return (value > QP_MAXIMUM) ? QP_MAXIMUM : value;
  endfunction

  logic                       data_write;              // write in its data phase
  logic [9:0]                 data_address;            // word address of the data phase
  logic                       write_ctrl;
  logic                       write_apply;
  logic                       write_status;
  logic [STREAMS-1:0]         write_qp;
  logic [PARAMETER_BITS-1:0]  qp_write_value;
  logic [3:0]                 interrupt_enable;        // framing errors in bits 1:0, window done in bit 2, core reset in bit 3
  logic [1:0]                 framing_error;           // base in bit 0, enhancement in bit 1
  logic [1:0]                 framing_error_rise;
  logic                       window_done;
  logic                       window_done_rise;
  logic [15:0]                previous_windows;
  logic                       core_reset_seen;
  logic [31:0]                windows_snapshot;
  logic                       previous_valid;
  logic [7:0]                 previous_base_errors;
  logic [7:0]                 previous_enh_errors;
  logic [PARAMETER_BITS-1:0]  read_parameters;
  logic                       unused_inputs;

  // ADDRESS PHASE
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_write <= 1'b0;
      data_address <= '0;
    end else if (hready) begin
      data_write <= hsel && htrans[1] && hwrite;
      data_address <= haddr[11:2];
    end
  end

  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

  // WRITE DECODE
  assign write_ctrl = data_write && (data_address == ADDRESS_CTRL);
  assign write_apply = data_write && (data_address == ADDRESS_APPLY);
  assign write_status = data_write && (data_address == ADDRESS_STATUS);

  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_write_qp
    assign write_qp[stream] = data_write && (data_address == {ADDRESS_QP, 4'(stream)});
  end

  assign apply_request = write_apply && hwdata[0] && !apply_pending;

  // SHADOW PARAMETERS
  assign qp_write_value = {limit_qp(hwdata[21:16]), limit_qp(hwdata[13:8]), limit_qp(hwdata[5:0])};

  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_shadow
    logic [PARAMETER_BITS-1:0] parameters;

    // Plain enables rather than a clock gate, because these registers sample hwdata and hresetn
    // straight from the bus and a gated clock would race them in simulation.
    always_ff @(posedge hclk) begin
      if (!hresetn) begin
        parameters <= QP_RESET;
      end else if (write_qp[stream]) begin
        parameters <= qp_write_value;
      end
    end

    assign shadow_parameters[stream*PARAMETER_BITS +: PARAMETER_BITS] = parameters;
  end

  // CTRL
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      interrupt_enable <= 4'b0000;
    end else if (write_ctrl) begin
      interrupt_enable <= hwdata[3:0];
    end
  end

  // STATUS SNAPSHOT
  assign framing_error_rise[0] = snapshot_valid && previous_valid
                                 && (snapshot_data[23:16] != previous_base_errors);
  assign framing_error_rise[1] = snapshot_valid && previous_valid
                                 && (snapshot_data[31:24] != previous_enh_errors);
  assign window_done_rise = snapshot_valid && previous_valid
                            && (snapshot_data[15:0] != previous_windows);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      windows_snapshot <= '0;
    end else if (snapshot_valid) begin
      windows_snapshot <= snapshot_data;
    end
  end

  // A core reset clears the error counters, so the comparison restarts from zero.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      previous_valid <= 1'b0;
      previous_base_errors <= '0;
      previous_enh_errors <= '0;
    end else if (core_in_reset) begin
      previous_valid <= 1'b1;
      previous_base_errors <= '0;
      previous_enh_errors <= '0;
    end else if (snapshot_valid) begin
      previous_valid <= 1'b1;
      previous_base_errors <= snapshot_data[23:16];
      previous_enh_errors <= snapshot_data[31:24];
    end
  end

  // The windows count restarts from zero with the core, so the previous count is zero while the
  // core is in reset. The first snapshot after hresetn only records the count (previous_valid).
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      previous_windows <= '0;
    end else if (core_in_reset) begin
      previous_windows <= '0;
    end else if (snapshot_valid) begin
      previous_windows <= snapshot_data[15:0];
    end
  end

  // STATUS
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      framing_error <= 2'b00;
    end else begin
      framing_error <= (framing_error & ~(write_status ? hwdata[1:0] : 2'b00)) | framing_error_rise;
    end
  end

  // A snapshot that sets the bit wins over a write of 1 in the same cycle.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      window_done <= 1'b0;
    end else begin
      window_done <= (window_done && !(write_status && hwdata[4])) || window_done_rise;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      core_reset_seen <= 1'b0;
    end else if (core_in_reset) begin
      core_reset_seen <= 1'b1;
    end else if (apply_done) begin
      core_reset_seen <= 1'b0;
    end
  end

  assign irq = |({core_reset_seen, window_done, framing_error} & interrupt_enable);

  // READ DATA
  assign read_parameters = shadow_parameters[data_address[3:0]*PARAMETER_BITS +: PARAMETER_BITS];

  always_comb begin
    hrdata = '0;
    if (data_address[9:4] == ADDRESS_QP) begin
      hrdata = {10'b0, read_parameters[17:12], 2'b0, read_parameters[11:6], 2'b0, read_parameters[5:0]};
    end else begin
      case (data_address)
        ADDRESS_ID:      hrdata = ID_VALUE;
        ADDRESS_CTRL:    hrdata = {28'b0, interrupt_enable};
        ADDRESS_APPLY:   hrdata = {31'b0, apply_pending};
        ADDRESS_STATUS:  hrdata = {27'b0, window_done, apply_pending, core_reset_seen, framing_error};
        ADDRESS_WINDOWS: hrdata = windows_snapshot;
        default:         hrdata = '0;
      endcase
    end
  end

  assign unused_inputs = ^{hsize, haddr[1:0], htrans[0], hwdata[31:22], hwdata[15:14], hwdata[7:6]};

endmodule
