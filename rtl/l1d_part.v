// Cache partition: two sub-bank datapaths, the pending-store queue and the memory BIST engine.
module l1d_part #(
  parameter WAYS = 8,
  parameter PSQ_DEPTH = 8
) (
  input  wire                                clk,
  input  wire                                rst_n,
  input  wire                                scan_en,
  input  wire                                scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [9:0]                          scan_in,         // stitched after placement
  // verilator lint_on UNUSEDSIGNAL
  output wire [9:0]                          scan_out,

  input  wire [1:0]                          cmd_valid,
  input  wire [3:0]                          cmd_op,
  input  wire [15:0]                         cmd_set,
  input  wire [3:0]                          cmd_ld,
  input  wire [1:0]                          cmd_fill,
  input  wire [5:0]                          cmd_fill_way,
  input  wire [127:0]                        cmd_fill_data,
  input  wire [1:0]                          cmd_inject,
  input  wire [2:0]                          inj_way,
  input  wire [71:0]                         inj_mask,
  input  wire [1:0]                          ld_carried,
  input  wire [WAYS-1:0]                     ld0_hit,
  input  wire [WAYS-1:0]                     ld1_hit,

  input  wire                                st_valid,
  input  wire [$clog2(PSQ_DEPTH)-1:0]        st_slot,
  input  wire                                st_sb,
  input  wire [7:0]                          st_set,
  input  wire [2:0]                          st_way,
  input  wire [7:0]                          st_be,
  input  wire [63:0]                         st_data,
  input  wire                                kill_valid,
  input  wire [7:0]                          kill_set,
  input  wire [WAYS-1:0]                     kill_ways,

  input  wire                                mbist_start,

  output reg                                 ld0_rsp_valid,
  output reg                                 ld1_rsp_valid,
  output reg  [63:0]                         ld0_rsp_data,
  output reg  [63:0]                         ld1_rsp_data,
  output reg                                 ld0_rsp_corrected,
  output reg                                 ld1_rsp_corrected,
  output reg                                 ld0_rsp_uncorrectable,
  output reg                                 ld1_rsp_uncorrectable,
  output wire [PSQ_DEPTH-1:0]                psq_free,
  output wire [1:0]                          err_valid,
  output wire [1:0]                          err_uncorrectable,
  output wire [15:0]                         err_set,
  output wire [5:0]                          err_way,
  output wire [15:0]                         err_syndrome,
  output reg                                 mbist_done,
  output reg  [2*(WAYS+(WAYS+3)/4)-1:0]      mbist_fail
);

  localparam CHECKS = (WAYS + 3) / 4;
  localparam MACROS = 2 * (WAYS + CHECKS);
  localparam SLOT_BITS = $clog2(PSQ_DEPTH);

  // RESET
  reg                      rst_q;
  wire                     rst_int_n;

  // INPUT REGISTERS
  reg  [1:0]               cmd_valid_q;
  reg  [3:0]               cmd_op_q;
  reg  [15:0]              cmd_set_q;
  reg  [3:0]               cmd_ld_q;
  reg  [1:0]               cmd_fill_q;
  reg  [5:0]               cmd_fill_way_q;
  reg  [127:0]             cmd_fill_data_q;
  reg  [1:0]               cmd_inject_q;
  reg  [2:0]               inj_way_q;
  reg  [71:0]              inj_mask_q;
  reg  [1:0]               ld_carried_q;
  reg  [WAYS-1:0]          ld0_hit_q;
  reg  [WAYS-1:0]          ld1_hit_q;
  reg                      st_valid_q;
  reg  [SLOT_BITS-1:0]     st_slot_q;
  reg                      st_sb_q;
  reg  [7:0]               st_set_q;
  reg  [2:0]               st_way_q;
  reg  [7:0]               st_be_q;
  reg  [63:0]              st_data_q;
  reg                      kill_valid_q;
  reg  [7:0]               kill_set_q;
  reg  [WAYS-1:0]          kill_ways_q;
  reg                      mbist_start_q;

  // LOAD LOOKUP PER PORT
  wire [3:0]               look_valid_bank;
  wire [1:0]               look_valid;
  wire [1:0]               look_sb;
  wire [15:0]              look_set;

  // SUB-BANK AND QUEUE LINKS
  wire [1:0]               held_valid;
  wire [15:0]              held_set;
  wire [1:0]               held_valid_next;
  wire [15:0]              held_set_next;
  wire [1:0]               write_now;
  wire [2*WAYS*64-1:0]     merge_data;
  wire [2*WAYS*8-1:0]      merge_bytes;
  wire [2*WAYS-1:0]        merge_full;
  wire [2*WAYS*8-1:0]      latest_bytes;
  wire [63:0]              latest_data;
  wire [3:0]               serve;
  wire [255:0]             sel_data;
  wire [3:0]               sel_corrected;
  wire [3:0]               sel_uncorrectable;
  wire [127:0]             fwd_data;
  wire [15:0]              fwd_bytes;
  wire [127:0]             response_data;

  // MEMORY BIST
  wire                     bist_sel;
  wire                     bist_ce;
  wire                     bist_we;
  wire [7:0]               bist_addr;
  wire                     bist_wvalue;
  wire                     bist_check;
  wire                     bist_expect;
  wire [MACROS-1:0]        bist_mismatch;
  wire                     march_done;
  wire [MACROS-1:0]        march_fail;

  genvar b;
  genvar n;
  genvar k;

  // RESET
  always @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign rst_int_n = scan_mode ? rst_n : rst_q;

  // INPUT REGISTERS
  always @(posedge clk) begin
    if (!rst_int_n) begin
      cmd_valid_q <= 2'b00;
      st_valid_q <= 1'b0;
      kill_valid_q <= 1'b0;
      mbist_start_q <= 1'b0;
    end else begin
      cmd_valid_q <= cmd_valid;
      st_valid_q <= st_valid;
      kill_valid_q <= kill_valid;
      mbist_start_q <= mbist_start;
    end
  end

  always @(posedge clk) begin
    cmd_op_q <= cmd_op;
    cmd_set_q <= cmd_set;
    cmd_ld_q <= cmd_ld;
    cmd_fill_q <= cmd_fill;
    cmd_fill_way_q <= cmd_fill_way;
    cmd_fill_data_q <= cmd_fill_data;
    cmd_inject_q <= cmd_inject;
    inj_way_q <= inj_way;
    inj_mask_q <= inj_mask;
    ld_carried_q <= ld_carried;
    ld0_hit_q <= ld0_hit;
    ld1_hit_q <= ld1_hit;
    st_slot_q <= st_slot;
    st_sb_q <= st_sb;
    st_set_q <= st_set;
    st_way_q <= st_way;
    st_be_q <= st_be;
    st_data_q <= st_data;
    kill_set_q <= kill_set;
    kill_ways_q <= kill_ways;
  end

  // SUB-BANKS
  generate
    for (b = 0; b < 2; b = b + 1) begin : g_bank
      assign write_now[b] = cmd_valid_q[b] & (cmd_op_q[2*b +: 2] == 2'd2);
      assign look_valid_bank[2*b +: 2] = {2{cmd_valid_q[b] & (cmd_op_q[2*b +: 2] == 2'd0)}} & cmd_ld_q[2*b +: 2];

      l1d_subbank #(
        .WAYS   (WAYS),
        .CHECKS (CHECKS)
      ) u_subbank (
        .clk               (clk),
        .rst_n             (rst_int_n),
        .scan_en           (scan_en),
        .cmd_valid         (cmd_valid_q[b]),
        .cmd_op            (cmd_op_q[2*b +: 2]),
        .cmd_set           (cmd_set_q[8*b +: 8]),
        .cmd_ld            (cmd_ld_q[2*b +: 2]),
        .cmd_fill          (cmd_fill_q[b]),
        .cmd_fill_way      (cmd_fill_way_q[3*b +: 3]),
        .cmd_fill_data     (cmd_fill_data_q[64*b +: 64]),
        .cmd_inject        (cmd_inject_q[b]),
        .inj_way           (inj_way_q),
        .inj_mask          (inj_mask_q),
        .kill_valid        (kill_valid_q),
        .kill_set          (kill_set_q),
        .kill_ways         (kill_ways_q),
        .merge_data        (merge_data[WAYS*64*b +: WAYS*64]),
        .merge_bytes       (merge_bytes[WAYS*8*b +: WAYS*8]),
        .merge_full        (merge_full[WAYS*b +: WAYS]),
        .latest_bytes      (latest_bytes[WAYS*8*b +: WAYS*8]),
        .latest_data       (latest_data),
        .held_valid        (held_valid[b]),
        .held_set          (held_set[8*b +: 8]),
        .held_valid_next   (held_valid_next[b]),
        .held_set_next     (held_set_next[8*b +: 8]),
        .ld0_hit           (ld0_hit_q),
        .ld1_hit           (ld1_hit_q),
        .serve             (serve[2*b +: 2]),
        .sel_data          (sel_data[128*b +: 128]),
        .sel_corrected     (sel_corrected[2*b +: 2]),
        .sel_uncorrectable (sel_uncorrectable[2*b +: 2]),
        .err_valid         (err_valid[b]),
        .err_uncorrectable (err_uncorrectable[b]),
        .err_set           (err_set[8*b +: 8]),
        .err_way           (err_way[3*b +: 3]),
        .err_syndrome      (err_syndrome[8*b +: 8]),
        .bist_sel          (bist_sel),
        .bist_ce           (bist_ce),
        .bist_we           (bist_we),
        .bist_addr         (bist_addr),
        .bist_wvalue       (bist_wvalue),
        .bist_check        (bist_check),
        .bist_expect       (bist_expect),
        .bist_mismatch     (bist_mismatch[(WAYS+CHECKS)*b +: WAYS+CHECKS])
      );
    end
  endgenerate

  // LOAD LOOKUP PER PORT
  generate
    for (n = 0; n < 2; n = n + 1) begin : g_look
      assign look_valid[n] = look_valid_bank[n] | look_valid_bank[2+n];
      assign look_sb[n] = look_valid_bank[2+n];
      assign look_set[8*n +: 8] = look_valid_bank[2+n] ? cmd_set_q[15:8] : cmd_set_q[7:0];
    end
  endgenerate

  // PENDING-STORE QUEUE
  l1d_psq #(
    .WAYS      (WAYS),
    .PSQ_DEPTH (PSQ_DEPTH)
  ) u_psq (
    .clk             (clk),
    .rst_n           (rst_int_n),
    .scan_en         (scan_en),
    .st_valid        (st_valid_q),
    .st_slot         (st_slot_q),
    .st_sb           (st_sb_q),
    .st_set          (st_set_q),
    .st_way          (st_way_q),
    .st_be           (st_be_q),
    .st_data         (st_data_q),
    .kill_valid      (kill_valid_q),
    .kill_set        (kill_set_q),
    .kill_ways       (kill_ways_q),
    .held_valid      (held_valid),
    .held_set        (held_set),
    .held_valid_next (held_valid_next),
    .held_set_next   (held_set_next),
    .write_now       (write_now),
    .look_valid      (look_valid),
    .look_sb         (look_sb),
    .look_set        (look_set),
    .look_carried    (ld_carried_q),
    .ld0_hit         (ld0_hit_q),
    .ld1_hit         (ld1_hit_q),
    .fwd_data        (fwd_data),
    .fwd_bytes       (fwd_bytes),
    .merge_data      (merge_data),
    .merge_bytes     (merge_bytes),
    .merge_full      (merge_full),
    .latest_bytes    (latest_bytes),
    .latest_data     (latest_data),
    .free            (psq_free)
  );

  // LOAD RESPONSE
  generate
    for (n = 0; n < 2; n = n + 1) begin : g_response
      wire [63:0] array_data;

      assign array_data = sel_data[64*n +: 64] | sel_data[128+64*n +: 64];

      for (k = 0; k < 8; k = k + 1) begin : g_byte
        assign response_data[64*n+8*k +: 8] = fwd_bytes[8*n+k] ? fwd_data[64*n+8*k +: 8] : array_data[8*k +: 8];
      end
    end
  endgenerate

  // Data outputs reset to zero because the top ORs all four partitions into its response register.
  always @(posedge clk) begin
    if (!rst_int_n) begin
      ld0_rsp_valid <= 1'b0;
      ld1_rsp_valid <= 1'b0;
      ld0_rsp_data <= 64'd0;
      ld1_rsp_data <= 64'd0;
      ld0_rsp_corrected <= 1'b0;
      ld1_rsp_corrected <= 1'b0;
      ld0_rsp_uncorrectable <= 1'b0;
      ld1_rsp_uncorrectable <= 1'b0;
    end else begin
      ld0_rsp_valid <= serve[0] | serve[2];
      ld1_rsp_valid <= serve[1] | serve[3];
      ld0_rsp_data <= response_data[63:0];
      ld1_rsp_data <= response_data[127:64];
      ld0_rsp_corrected <= sel_corrected[0] | sel_corrected[2];
      ld1_rsp_corrected <= sel_corrected[1] | sel_corrected[3];
      ld0_rsp_uncorrectable <= sel_uncorrectable[0] | sel_uncorrectable[2];
      ld1_rsp_uncorrectable <= sel_uncorrectable[1] | sel_uncorrectable[3];
    end
  end

  // MEMORY BIST
  l1d_march #(
    .MACROS (MACROS)
  ) u_march (
    .clk         (clk),
    .rst_n       (rst_int_n),
    .start       (mbist_start_q),
    .bist_sel    (bist_sel),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wvalue (bist_wvalue),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .mismatch    (bist_mismatch),
    .done        (march_done),
    .fail        (march_fail)
  );

  always @(posedge clk) begin
    if (!rst_int_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= {MACROS{1'b0}};
    end else begin
      mbist_done <= march_done;
      mbist_fail <= march_fail;
    end
  end

  // SCAN
  // Chain segments are stitched after placement, so the outputs are tied off here.
  assign scan_out = 10'd0;

endmodule
