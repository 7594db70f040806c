// Register map, AHB-Lite protocol and the first transfer after hresetn.
module tb_ahb_regs;

  `include "cfg_bench.svh"

  int apply_request_count = 0;
  int apply_request_length = 0;

  always @(posedge hclk) begin
    if (apply_request) begin
      apply_request_count++;
    end
  end

  always @(posedge hclk) begin
    apply_request_length = apply_request ? apply_request_length + 1 : 0;
    check(apply_request_length <= 1, "apply_request longer than one cycle");
  end

  function automatic logic [31:0] limited(input logic [31:0] value);
    logic [31:0] result;
    result = '0;
    result[5:0] = (value[5:0] > 51) ? 6'd51 : value[5:0];
    result[13:8] = (value[13:8] > 51) ? 6'd51 : value[13:8];
    result[21:16] = (value[21:16] > 51) ? 6'd51 : value[21:16];
    return result;
  endfunction

  task automatic hreset_pulse(input int cycles);
    hresetn = 1'b0;
    wait_hclk(cycles);
    hresetn = 1'b1;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    ahb_read(address, data);
    check(data === expected, $sformatf("%s read %h, expected %h", name, data, expected));
  endtask

  logic [31:0] values[STREAMS];
  logic [31:0] data;
  int          requests_before;

  initial begin
    #(200us);
    $fatal(1, "watchdog");
  end

  initial begin
    // FIRST CYCLE AFTER HRESETN
    power_up();
    ahb_write(ADDRESS_QP + 12'h014, 32'hFFFF_FFFF);
    expect_read(ADDRESS_QP + 12'h014, 32'h0033_3333, "QP[5] after the first write");

    hreset_pulse(8);
    expect_read(ADDRESS_ID, 32'h5352_0120 + ENGINES, "ID in the first cycle");

    hreset_pulse(8);
    queue_transfer(ADDRESS_CTRL, 1'b1, 32'h2);
    queue_transfer(ADDRESS_CTRL, 1'b0, '0);
    ahb_run();
    check(queue_result[1] === 32'h2, "CTRL written in the first cycle");

    // RESET VALUES
    hreset_pulse(8);
    wait_hclk(2);
    expect_read(ADDRESS_ID, 32'h5352_0120 + ENGINES, "ID");
    expect_read(ADDRESS_CTRL, 32'h0, "CTRL");
    expect_read(ADDRESS_APPLY, 32'h0, "APPLY");
    expect_read(ADDRESS_STATUS, 32'h0, "STATUS");
    expect_read(ADDRESS_WINDOWS, 32'h0, "WINDOWS");
    for (int stream = 0; stream < STREAMS; stream++) begin
      expect_read(ADDRESS_QP + 12'(4 * stream), 32'h0014_1A20, $sformatf("QP[%0d] reset", stream));
    end
    check(shadow_parameters === DEFAULT_SET, "shadow parameters after reset");

    // QP WRITE AND LIMIT
    for (int stream = 0; stream < STREAMS; stream++) begin
      values[stream] = $urandom();
      queue_transfer(ADDRESS_QP + 12'(4 * stream), 1'b1, values[stream]);
    end
    ahb_run();
    for (int stream = 0; stream < STREAMS; stream++) begin
      queue_transfer(ADDRESS_QP + 12'(4 * stream), 1'b0, '0);
    end
    ahb_run();
    for (int stream = 0; stream < STREAMS; stream++) begin
      check(queue_result[stream] === limited(values[stream]), $sformatf("QP[%0d] read %h, wrote %h",
            stream, queue_result[stream], values[stream]));
      check(register_value(shadow_parameters[stream*PARAMETER_BITS +: PARAMETER_BITS]) === limited(values[stream]),
            $sformatf("shadow parameters of stream %0d", stream));
    end
    for (int value = 0; value < 64; value++) begin
      ahb_write(ADDRESS_QP + 12'h03C, {10'b0, 6'(value), 2'b0, 6'(63 - value), 2'b0, 6'(value)});
      expect_read(ADDRESS_QP + 12'h03C, limited({10'b0, 6'(value), 2'b0, 6'(63 - value), 2'b0, 6'(value)}),
                  $sformatf("QP[15] limit at %0d", value));
    end
    values[15] = limited({10'b0, 6'd63, 2'b0, 6'd0, 2'b0, 6'd63});

    // WRITE THEN READ BACK TO BACK
    queue_transfer(ADDRESS_QP + 12'h008, 1'b1, 32'h0001_0203);
    queue_transfer(ADDRESS_QP + 12'h008, 1'b0, '0);
    queue_transfer(ADDRESS_CTRL, 1'b1, 32'hFFFF_FFFF);
    queue_transfer(ADDRESS_CTRL, 1'b0, '0);
    ahb_run();
    values[2] = 32'h0001_0203;
    check(queue_result[1] === 32'h0001_0203, "QP[2] read right after its write");
    check(queue_result[3] === 32'hF, "CTRL keeps bits 3:0 only");

    // SIZE AND LOW ADDRESS BITS IGNORED
    hsize = 3'b000;
    ahb_write(ADDRESS_QP + 12'h00F, 32'h0002_0304);
    hsize = 3'b010;
    values[3] = 32'h0002_0304;
    expect_read(ADDRESS_QP + 12'h00C, values[3], "byte write to QP[3]");

    // UNMAPPED ADDRESSES
    for (int word = 0; word < 11; word++) begin
      queue_transfer(12'h014 + 12'(4 * word), 1'b1, 32'hFFFF_FFFF);
    end
    queue_transfer(12'h080, 1'b1, 32'hFFFF_FFFF);
    queue_transfer(12'h0FC, 1'b1, 32'hFFFF_FFFF);
    queue_transfer(12'hFFC, 1'b1, 32'hFFFF_FFFF);
    queue_transfer(12'h014, 1'b0, '0);
    queue_transfer(12'h03C, 1'b0, '0);
    queue_transfer(12'h080, 1'b0, '0);
    queue_transfer(12'h400, 1'b0, '0);
    queue_transfer(12'hFFC, 1'b0, '0);
    ahb_run();
    for (int index = 14; index < 19; index++) begin
      check(queue_result[index] === 32'h0, $sformatf("unmapped read %0d gave %h", index, queue_result[index]));
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      expect_read(ADDRESS_QP + 12'(4 * stream), limited(values[stream]), "QP after unmapped writes");
    end
    expect_read(ADDRESS_CTRL, 32'hF, "CTRL after unmapped writes");

    // TRANSFERS THAT ARE NOT TAKEN
    hsel = 1'b0;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = ADDRESS_CTRL;
    next_edge();
    hwdata = 32'h0;
    hsel = 1'b1;
    htrans = 2'b01;
    next_edge();
    htrans = 2'b10;
    hready = 1'b0;
    next_edge();
    hready = 1'b1;
    ahb_idle();
    next_edge();
    expect_read(ADDRESS_CTRL, 32'hF, "CTRL after ignored transfers");

    // APPLY
    requests_before = apply_request_count;
    ahb_write(ADDRESS_APPLY, 32'h0);
    check(apply_request_count == requests_before, "APPLY write of 0 requested");
    queue_transfer(ADDRESS_APPLY, 1'b1, 32'h1);
    queue_transfer(ADDRESS_APPLY, 1'b0, '0);
    queue_transfer(ADDRESS_STATUS, 1'b0, '0);
    queue_transfer(ADDRESS_APPLY, 1'b1, 32'h1);
    ahb_run();
    check(apply_request_count == requests_before + 1, "APPLY while pending was not ignored");
    check(queue_result[1] === 32'h1, "APPLY reads pending");
    check(queue_result[2][3] === 1'b1, "STATUS bit 3 pending");
    wait_not_pending(40);
    expect_read(ADDRESS_APPLY, 32'h0, "APPLY after completion");
    wait_hclk(5);
    check(active_parameters === shadow_parameters, "active set after apply");

    finish_test("tb_ahb_regs");
  end

endmodule
