`timescale 1ns/1ps

module mbist_tap_tb;

  localparam integer WAYS = 8;
  localparam integer CHECKS = (WAYS + 3) / 4;
  localparam integer MACROS = 4 * 2 * (WAYS + CHECKS) + 2 * WAYS;
  localparam integer STATUS_BITS = MACROS + 2;
  localparam [31:0] IDCODE_VALUE = 32'h111D_0001;
  localparam [3:0] IR_IDCODE = 4'b0001;
  localparam [3:0] IR_MBIST_START = 4'b1000;
  localparam [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam integer MAX_POLLS = 200;
  localparam real TCK_PERIOD = 10.0;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  wire  tap_tdo;
  wire  ld0_req_ready;
  wire  ld1_req_ready;
  wire  st_req_ready;
  wire  fill_ready;
  wire  inv_ready;

  always #0.45 clk = ~clk;
  always #1.25 hclk = ~hclk;

  // DESIGN
  // Only the TAP, the clocks and the resets are driven; every functional input is held idle.
  l1d_top dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .ld0_req_valid         (1'b0),
    .ld0_req_ready         (ld0_req_ready),
    .ld0_req_addr          (46'd0),
    .ld0_rsp_valid         (),
    .ld0_rsp_data          (),
    .ld0_rsp_hit           (),
    .ld0_rsp_way           (),
    .ld0_rsp_corrected     (),
    .ld0_rsp_uncorrectable (),
    .ld1_req_valid         (1'b0),
    .ld1_req_ready         (ld1_req_ready),
    .ld1_req_addr          (46'd0),
    .ld1_rsp_valid         (),
    .ld1_rsp_data          (),
    .ld1_rsp_hit           (),
    .ld1_rsp_way           (),
    .ld1_rsp_corrected     (),
    .ld1_rsp_uncorrectable (),
    .st_req_valid          (1'b0),
    .st_req_ready          (st_req_ready),
    .st_req_addr           (46'd0),
    .st_req_way            (3'd0),
    .st_req_be             (8'd0),
    .st_req_data           (64'd0),
    .st_kill_valid         (),
    .st_kill_set           (),
    .st_kill_way           (),
    .fill_valid            (1'b0),
    .fill_ready            (fill_ready),
    .fill_line             (40'd0),
    .fill_beat             (1'b0),
    .fill_data             (256'd0),
    .fill_done_valid       (),
    .fill_done_cancelled   (),
    .inv_valid             (1'b0),
    .inv_ready             (inv_ready),
    .inv_line              (40'd0),
    .hclk                  (hclk),
    .hresetn               (hresetn),
    .ahb_hsel              (1'b0),
    .ahb_haddr             (8'd0),
    .ahb_htrans            (2'd0),
    .ahb_hwrite            (1'b0),
    .ahb_hsize             (3'd2),
    .ahb_hwdata            (32'd0),
    .ahb_hready            (1'b1),
    .ahb_hreadyout         (),
    .ahb_hrdata            (),
    .ahb_hresp             (),
    .scan_en               (1'b0),
    .scan_mode             (1'b0),
    .scan_in               (40'd0),
    .scan_out              (),
    .tck                   (tck),
    .trst_n                (trst_n),
    .tap_tms               (tap_tms),
    .tap_tdi               (tap_tdi),
    .tap_tdo               (tap_tdo)
  );

  // TAP MASTER
  // TMS and TDI change while tck is low, and TDO, which the TAP changes on the falling edge, is
  // read just before the rising edge that moves the controller on.
  task automatic tap_cycle(input logic tms, input logic tdi, output logic tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    #(TCK_PERIOD / 4.0);
    tdo = tap_tdo;
    #(TCK_PERIOD / 4.0);
    tck = 1'b1;
    #(TCK_PERIOD / 2.0);
    tck = 1'b0;
  endtask

  task automatic tap_idle(input integer cycles);
    logic ignored;
    repeat (cycles) tap_cycle(1'b0, 1'b0, ignored);
  endtask

  // From Run-Test/Idle through Shift-IR and Update-IR back to Run-Test/Idle.
  task automatic tap_instruction(input logic [3:0] code, output logic [3:0] captured);
    logic tdo;
    integer i;
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    for (i = 0; i < 4; i = i + 1) begin
      tap_cycle(i == 3, code[i], tdo);
      captured[i] = tdo;
    end
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
  endtask

  // From Run-Test/Idle through Capture-DR, Shift-DR and Update-DR back to Run-Test/Idle.
  task automatic tap_data(input integer length, input logic [STATUS_BITS-1:0] data_in,
                          output logic [STATUS_BITS-1:0] data_out);
    logic tdo;
    integer i;
    data_out = '0;
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    for (i = 0; i < length; i = i + 1) begin
      tap_cycle(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
  endtask

  task automatic fail(input string message);
    $error("mbist_tap: FAIL, %s", message);
    $fatal(1);
  endtask

  // WATCHDOG
  initial begin
    #1000000;
    fail("the run did not end within 1 ms");
  end

  // TEST
  // +expect_fail=N names the one fail bit that a stuck cell must set; without it every macro
  // must pass.
  logic [3:0]             captured;
  logic [STATUS_BITS-1:0] status;
  logic [MACROS-1:0]      expected_fail;
  integer                 expected_index;
  integer                 polls;
  integer                 i;

  initial begin
    expected_fail = '0;
    expected_index = -1;
    if ($value$plusargs("expect_fail=%d", expected_index)) begin
      if (expected_index < 0 || expected_index >= MACROS) begin
        fail($sformatf("expect_fail=%0d is no macro", expected_index));
      end
      expected_fail[expected_index] = 1'b1;
    end

    // POWER-ON RESET
    // rst_n is released after the TAP's reset so that initialization runs first, as after power-up.
    #100;
    trst_n = 1'b1;
    hresetn = 1'b1;
    #20;
    rst_n = 1'b1;
    repeat (400) @(posedge clk);

    // IDCODE
    for (i = 0; i < 5; i = i + 1) begin
      tap_cycle(1'b1, 1'b0, captured[0]);
    end
    tap_idle(2);
    tap_data(32, '0, status);
    if (status[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE after reset reads %h, expected %h", status[31:0], IDCODE_VALUE));
    end
    tap_instruction(IR_IDCODE, captured);
    if (captured !== 4'b0001) begin
      fail($sformatf("instruction capture reads %b, expected 0001", captured));
    end
    tap_data(32, '0, status);
    if (status[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE reads %h, expected %h", status[31:0], IDCODE_VALUE));
    end
    $display("mbist_tap: IDCODE %h", status[31:0]);

    // START
    tap_instruction(IR_MBIST_START, captured);
    tap_data(1, 1, status);
    tap_idle(4);

    // POLL
    // Each poll takes about 110 tck cycles, so the 2,560 clk cycles of March C- need a few of them.
    tap_instruction(IR_MBIST_STATUS, captured);
    polls = 0;
    status = '0;
    while (status[0] !== 1'b1) begin
      if (polls == MAX_POLLS) begin
        fail($sformatf("done not seen after %0d polls", MAX_POLLS));
      end
      tap_data(STATUS_BITS, '0, status);
      polls = polls + 1;
      if (status[0] !== 1'b0 && status[0] !== 1'b1) begin
        fail($sformatf("done reads %b at poll %0d", status[0], polls));
      end
      // The first poll ends about 1.1 us into the 2.3 us run, well before done can cross to tck.
      if (polls == 1 && {ld0_req_ready, ld1_req_ready, st_req_ready, fill_ready, inv_ready} !== 5'd0) begin
        fail("a ready output is not low while MBIST runs");
      end
    end

    // RESULT
    $display("mbist_tap: done after %0d polls, pass %b, %0d fail bits set", polls, status[1], $countones(status[STATUS_BITS-1:2]));
    for (i = 0; i < MACROS; i = i + 1) begin
      if (status[i + 2] === 1'b1) begin
        $display("mbist_tap: fail bit %0d set", i);
      end else if (status[i + 2] !== 1'b0) begin
        $display("mbist_tap: fail bit %0d unknown", i);
      end
    end
    if (^status === 1'bx) begin
      fail($sformatf("status holds unknown bits: %b", status));
    end
    if (status[STATUS_BITS-1:2] !== expected_fail) begin
      fail($sformatf("fail bits %h, expected %h", status[STATUS_BITS-1:2], expected_fail));
    end
    if (status[1] !== (expected_index < 0)) begin
      fail($sformatf("pass reads %b", status[1]));
    end
    if (expected_index < 0) begin
      $display("mbist_tap: PASS, all %0d macros pass", MACROS);
    end else begin
      $display("mbist_tap: PASS, exactly fail bit %0d is set", expected_index);
    end
    $finish;
  end

endmodule
