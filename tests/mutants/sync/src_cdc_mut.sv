// Parameter apply and status snapshot crossings between hclk and clk.
module src_cdc_mut
  import src_pkg::*;
(
  input  logic                               hclk,
  input  logic                               hresetn,
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [STREAMS*PARAMETER_BITS-1:0]  shadow_parameters,
  input  logic                               apply_request,
  output logic                               apply_pending,
  output logic                               apply_done,
  output logic                               core_in_reset,
  output logic                               snapshot_valid,
  output logic [31:0]                        snapshot_data,
  output logic [STREAMS*PARAMETER_BITS-1:0]  active_parameters,
  input  logic [15:0]                        status_windows,
  input  logic [7:0]                         status_base_errors,
  input  logic [7:0]                         status_enh_errors
);

  localparam logic [PARAMETER_BITS-1:0] QP_RESET = {6'd20, 6'd26, 6'd32};

  logic                              core_reset_level;
  logic                              apply_req;           // request level towards clk
  logic                              apply_release;       // request dropped, waiting for the acknowledgement to fall
  logic                              apply_settle;        // acknowledgement low, one cycle for a late core reset
  logic                              apply_idle;
  logic                              apply_ack_seen;
  logic                              hold_load;
  logic                              hold_clk;
  logic [STREAMS*PARAMETER_BITS-1:0] hold_parameters;
  logic                              snapshot_req;
  logic                              snapshot_ack_seen;
  logic                              apply_req_seen;
  logic                              apply_ack;
  logic                              apply_copy;
  logic                              active_clk;
  logic                              snapshot_req_seen;
  logic                              snapshot_ack;
  logic                              snapshot_capture;
  logic                              snapshot_clk;
  logic [31:0]                       snapshot_register;

  // CORE RESET INTO HCLK
  // The synchronized core reset is a flop output, so its inverse can enter the synchronizer.
  assign core_reset_level = !rst_n;

  src_sync_mut u_core_reset_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_reset_level),
    .q     (core_in_reset)
  );

  // APPLY REQUEST SIDE
  src_sync u_apply_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (apply_ack),
    .q     (apply_ack_seen)
  );

  assign apply_idle = !(apply_req || apply_release || apply_settle);
  assign apply_pending = !apply_idle;
  assign hold_load = apply_request && apply_idle && hresetn;
  assign apply_done = apply_settle && !core_in_reset;

  // A core reset seen while pending raises the request again, because the reset may have
  // cleared the active set after the copy. The hold set is still frozen, so the repeated
  // copy gives the same values.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      apply_req <= 1'b0;
      apply_release <= 1'b0;
      apply_settle <= 1'b0;
    end else if (apply_pending && core_in_reset) begin
      apply_req <= 1'b1;
      apply_release <= 1'b0;
      apply_settle <= 1'b0;
    end else if (hold_load) begin
      apply_req <= 1'b1;
    end else if (apply_req && apply_ack_seen) begin
      apply_req <= 1'b0;
      apply_release <= 1'b1;
    end else if (apply_release && !apply_ack_seen) begin
      apply_release <= 1'b0;
      apply_settle <= 1'b1;
    end else begin
      apply_settle <= 1'b0;
    end
  end

  // HOLD SET
  src_clock_gate u_hold_gate (
    .clk       (hclk),
    .enable    (hold_load),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_parameters <= shadow_parameters;
  end

  // SNAPSHOT REQUEST SIDE
  src_sync u_snapshot_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (snapshot_ack),
    .q     (snapshot_ack_seen)
  );

  // A snapshot is not taken while the core is in reset, so one captured before the reset
  // cannot arrive after the error comparison has restarted from zero.
  assign snapshot_valid = snapshot_req && snapshot_ack_seen && !core_in_reset;
  assign snapshot_data = snapshot_register;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      snapshot_req <= 1'b0;
    end else if (!snapshot_req && !snapshot_ack_seen) begin
      snapshot_req <= 1'b1;
    end else if (snapshot_valid) begin
      snapshot_req <= 1'b0;
    end
  end

  // APPLY CORE SIDE
  src_sync u_apply_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apply_req),
    .q     (apply_req_seen)
  );

  assign apply_copy = apply_req_seen && !apply_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_ack <= 1'b0;
    end else begin
      apply_ack <= apply_req_seen;
    end
  end

  // ACTIVE SET
  src_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (apply_copy || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      active_parameters <= {STREAMS{QP_RESET}};
    end else begin
      active_parameters <= hold_parameters;
    end
  end

  // SNAPSHOT CORE SIDE
  src_sync u_snapshot_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snapshot_req),
    .q     (snapshot_req_seen)
  );

  assign snapshot_capture = snapshot_req_seen && !snapshot_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_ack <= snapshot_req_seen;
    end
  end

  src_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (snapshot_capture),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_register <= {status_enh_errors, status_base_errors, status_windows};
  end

endmodule
