// Two-entry input register for a valid/ready stream with a registered ready.
module src_in_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hold,       // refuse the beat offered in the next cycle
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             ready_q;
  logic             in_fire;
  logic             out_fire;
  logic             main_load;
  logic             spare_valid_next;

  assign in_fire = in_valid && ready_q;
  assign out_fire = main_valid && out_ready;
  assign main_load = !main_valid || out_fire;

  // NEXT OCCUPANCY
  always_comb begin
    spare_valid_next = spare_valid;
    if (spare_valid && main_load)
      spare_valid_next = 1'b0;
    else if (!spare_valid && in_fire && !main_load)
      spare_valid_next = 1'b1;
  end

  // MAIN ENTRY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      main_data <= '0;
    end else if (main_load) begin
      if (spare_valid) begin
        main_valid <= 1'b1;
        main_data <= spare_data;
      end else begin
        main_valid <= in_fire;
        if (in_fire)
          main_data <= in_data;
      end
    end
  end

  // SPARE ENTRY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      spare_data <= '0;
    end else begin
      spare_valid <= spare_valid_next;
      if (!spare_valid && in_fire && !main_load)
        spare_data <= in_data;
    end
  end

  // READY
  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= !spare_valid_next && !hold;
  end

  assign in_ready = ready_q;
  assign out_valid = main_valid;
  assign out_data = main_data;

endmodule
