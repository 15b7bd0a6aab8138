// Test controller: TAP, memory BIST start and result collection, and the tag macros' March C- engine.
module l1d_test_ctrl #(
  parameter WAYS = 8
) (
  input  wire                             tck,
  input  wire                             trst_n,
  input  wire                             tap_tms,
  input  wire                             tap_tdi,
  output wire                             tap_tdo,
  input  wire                             clk,
  input  wire                             rst_n,
  input  wire                             scan_mode,
  output reg                              mbist_start,
  output reg                              mbist_busy,
  input  wire [3:0]                       part_done,
  input  wire [4*2*(WAYS+(WAYS+3)/4)-1:0] part_fail,
  output wire                             bist_sel,
  output wire                             bist_ce,
  output wire                             bist_we,
  output wire [7:0]                       bist_addr,
  output wire                             bist_wvalue,
  output wire                             bist_check,
  output wire                             bist_expect,
  input  wire [2*WAYS-1:0]                tag_mismatch
);

  localparam CHECKS = (WAYS + 3) / 4;
  localparam FAIL_BITS = 4 * 2 * (WAYS + CHECKS) + 2 * WAYS;

  wire                 tap_reset_n;
  wire                 start_tck;
  wire                 start_sync;
  reg                  start_previous;
  wire                 start_rise;
  wire                 tag_done;
  wire [2*WAYS-1:0]    tag_fail;
  wire [4:0]           engine_done;
  reg  [4:0]           engine_cleared;  // done seen low since the start
  reg                  done_all;
  wire                 done_tck;
  wire [FAIL_BITS-1:0] fail;
  wire [FAIL_BITS+1:0] status;

  // TAP
  // In scan_mode the TAP, whose flops are off the chains, is held in reset so
  // that it stays at known values during capture.
  assign tap_reset_n = trst_n & ~scan_mode;

  l1d_tap #(
    .STATUS_BITS (FAIL_BITS + 2)
  ) u_tap (
    .tck         (tck),
    .trst_n      (tap_reset_n),
    .tap_tms     (tap_tms),
    .tap_tdi     (tap_tdi),
    .tap_tdo     (tap_tdo),
    .start_pulse (start_tck),
    .status      (status)
  );

  // START CROSSING
  // The synchronizer and the previous value reset to one, so a start pulse
  // that is high across rst_n is dropped rather than fired after it.
  l1d_sync #(
    .RESET_VALUE (1'b1)
  ) u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_tck),
    .q     (start_sync)
  );

  assign start_rise = start_sync & ~start_previous;

  always @(posedge clk) begin
    if (!rst_n) begin
      start_previous <= 1'b1;
      mbist_start <= 1'b0;
    end else begin
      start_previous <= start_sync;
      mbist_start <= start_rise;
    end
  end

  // TAG MACRO ENGINE
  // Each tag pipe registers the pins once more, so no net drives all sixteen wrappers.
  l1d_march #(
    .MACROS  (2 * WAYS),
    .LATENCY (1)
  ) u_march (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (mbist_start),
    .bist_sel    (bist_sel),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wvalue (bist_wvalue),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .mismatch    (tag_mismatch),
    .done        (tag_done),
    .fail        (tag_fail)
  );

  // BUSY AND DONE
  // The partitions' done outputs lag the start by their boundary registers, so
  // an engine counts as finished only after its done has been seen low.
  assign engine_done = {tag_done, part_done};

  always @(posedge clk) begin
    if (!rst_n) begin
      mbist_busy <= 1'b0;
      engine_cleared <= 5'd0;
      done_all <= 1'b0;
    end else begin
      if (start_rise) begin
        mbist_busy <= 1'b1;
      end else if (&(engine_cleared & engine_done)) begin
        mbist_busy <= 1'b0;
      end
      if (start_rise) begin
        engine_cleared <= 5'd0;
      end else begin
        engine_cleared <= engine_cleared | ~engine_done;
      end
      done_all <= ~mbist_busy & (&engine_done);
    end
  end

  // STATUS
  // The fail bits are steady once done_all is high, and only the synchronized
  // done lets them into the capture.
  l1d_sync u_done_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (done_all),
    .q     (done_tck)
  );

  assign fail = {tag_fail, part_fail};
  assign status = done_tck ? {fail, ~(|fail), 1'b1} : {(FAIL_BITS + 2){1'b0}};

endmodule
