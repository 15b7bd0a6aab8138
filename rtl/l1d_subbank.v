// One sub-bank datapath: data and check macros, row register, correction, way select and write-hold.
module l1d_subbank #(
  parameter WAYS = 8,
  parameter CHECKS = (WAYS + 3) / 4
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire                  scan_en,

  input  wire                  cmd_valid,
  input  wire [1:0]            cmd_op,
  input  wire [7:0]            cmd_set,
  input  wire [1:0]            cmd_ld,
  input  wire                  cmd_fill,
  input  wire [2:0]            cmd_fill_way,
  input  wire [63:0]           cmd_fill_data,
  input  wire                  cmd_inject,
  input  wire [2:0]            inj_way,
  input  wire [71:0]           inj_mask,

  input  wire                  kill_valid,
  input  wire [7:0]            kill_set,
  input  wire [WAYS-1:0]       kill_ways,

  input  wire [WAYS*64-1:0]    merge_data,
  input  wire [WAYS*8-1:0]     merge_bytes,
  input  wire [WAYS-1:0]       merge_full,
  input  wire [WAYS*8-1:0]     latest_bytes,
  input  wire [63:0]           latest_data,
  output reg                   held_valid,
  output reg  [7:0]            held_set,
  output wire                  held_valid_next,
  output wire [7:0]            held_set_next,

  input  wire [WAYS-1:0]       ld0_hit,
  input  wire [WAYS-1:0]       ld1_hit,
  output wire [1:0]            serve,
  output wire [127:0]          sel_data,
  output wire [1:0]            sel_corrected,
  output wire [1:0]            sel_uncorrectable,

  output reg                   err_valid,
  output reg                   err_uncorrectable,
  output reg  [7:0]            err_set,
  output reg  [2:0]            err_way,
  output reg  [7:0]            err_syndrome,

  input  wire                  bist_sel,
  input  wire                  bist_ce,
  input  wire                  bist_we,
  input  wire [7:0]            bist_addr,
  input  wire                  bist_wvalue,
  input  wire                  bist_check,
  input  wire                  bist_expect,
  output wire [WAYS+CHECKS-1:0] bist_mismatch
);

  localparam OP_LOAD = 2'd0;
  localparam OP_READ = 2'd1;

  // MACRO PINS AND READ DATA
  wire                    macro_we;
  wire [WAYS*64-1:0]      write_data;
  wire [WAYS*8-1:0]       write_check;
  wire [CHECKS*32-1:0]    check_wdata;
  wire [WAYS*64-1:0]      read_data;
  // verilator lint_off UNUSEDSIGNAL
  wire [CHECKS*32-1:0]    check_rdata;     // spare lanes unread when WAYS is not a multiple of 4
  // verilator lint_on UNUSEDSIGNAL
  wire [WAYS*8-1:0]       read_check;
  wire [WAYS*8-1:0]       read_syndrome;

  // PIPELINE CONTROL
  reg                     valid3;
  reg  [1:0]              op3;
  reg  [7:0]              set3;
  reg  [1:0]              ld3;
  reg                     valid4;
  reg  [1:0]              op4;
  reg  [7:0]              set4;
  reg  [1:0]              ld4;

  // ROW REGISTER
  reg  [WAYS*64-1:0]      row_data;
  reg  [WAYS*8-1:0]       row_check;
  reg  [WAYS*8-1:0]       row_syndrome;
  wire                    row_clk;

  // CORRECTION
  wire [WAYS*64-1:0]      fixed_data;
  wire [WAYS*8-1:0]       fixed_check;
  wire [WAYS-1:0]         way_corrected;
  wire [WAYS-1:0]         way_uncorrectable;

  // WRITE-HOLD
  reg  [WAYS*64-1:0]      hold_data;
  reg  [WAYS*8-1:0]       hold_check;
  reg  [WAYS-1:0]         hold_uncorrectable;
  wire                    hold_clk;
  wire [WAYS-1:0]         kill_now;
  reg  [WAYS-1:0]         kill_last;
  wire [WAYS-1:0]         kill_any;
  wire [7:0]              fill_check;

  // ERROR EVENT
  wire [WAYS-1:0]         interest;
  reg  [WAYS-1:0]         event_error;
  reg  [WAYS-1:0]         event_uncorrectable;
  reg  [WAYS*8-1:0]       event_row_syndrome;
  reg  [7:0]              set5;
  wire [WAYS-1:0]         event_pick;
  wire [WAYS-1:0]         event_first;
  wire [WAYS-1:0]         event_lower;
  wire [2:0]              event_way [0:WAYS-1];
  wire [7:0]              event_syndrome [0:WAYS-1];

  genvar w;
  genvar k;
  genvar n;

  // MACROS
  assign macro_we = cmd_valid & cmd_op[1];

  generate
    for (w = 0; w < WAYS; w = w + 1) begin : g_data_macro
      l1d_sram_data u_sram (
        .clk           (clk),
        .ce            (cmd_valid),
        .we            (macro_we),
        .addr          (cmd_set),
        .wdata         (write_data[64*w +: 64]),
        .rdata         (read_data[64*w +: 64]),
        .bist_sel      (bist_sel),
        .bist_ce       (bist_ce),
        .bist_we       (bist_we),
        .bist_addr     (bist_addr),
        .bist_wvalue   (bist_wvalue),
        .bist_check    (bist_check),
        .bist_expect   (bist_expect),
        .bist_mismatch (bist_mismatch[w])
      );
    end

    for (k = 0; k < CHECKS; k = k + 1) begin : g_check_macro
      for (w = 4*k; w < 4*k + 4; w = w + 1) begin : g_lane
        if (w < WAYS) begin : g_used
          assign check_wdata[32*k+8*(w%4) +: 8] = write_check[8*w +: 8];
          assign read_check[8*w +: 8] = check_rdata[32*k+8*(w%4) +: 8];
        end else begin : g_spare
          assign check_wdata[32*k+8*(w%4) +: 8] = 8'd0;
        end
      end

      l1d_sram_check u_sram (
        .clk           (clk),
        .ce            (cmd_valid),
        .we            (macro_we),
        .addr          (cmd_set),
        .wdata         (check_wdata[32*k +: 32]),
        .rdata         (check_rdata[32*k +: 32]),
        .bist_sel      (bist_sel),
        .bist_ce       (bist_ce),
        .bist_we       (bist_we),
        .bist_addr     (bist_addr),
        .bist_wvalue   (bist_wvalue),
        .bist_check    (bist_check),
        .bist_expect   (bist_expect),
        .bist_mismatch (bist_mismatch[WAYS+k])
      );
    end
  endgenerate

  // PIPELINE CONTROL
  always @(posedge clk) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
      valid4 <= 1'b0;
    end else begin
      valid3 <= cmd_valid;
      valid4 <= valid3;
    end
  end

  always @(posedge clk) begin
    op3 <= cmd_op;
    set3 <= cmd_set;
    ld3 <= cmd_ld;
    op4 <= op3;
    set4 <= set3;
    ld4 <= ld3;
  end

  // SYNDROMES
  generate
    for (w = 0; w < WAYS; w = w + 1) begin : g_syndrome
      l1d_secded_syndrome u_syndrome (
        .data     (read_data[64*w +: 64]),
        .check    (read_check[8*w +: 8]),
        .syndrome (read_syndrome[8*w +: 8])
      );
    end
  endgenerate

  // ROW REGISTER
  l1d_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (valid3 & ~op3[1]),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always @(posedge row_clk) begin
    row_data <= read_data;
    row_check <= read_check;
    row_syndrome <= read_syndrome;
  end

  // CORRECTION
  generate
    for (w = 0; w < WAYS; w = w + 1) begin : g_correct
      l1d_secded_correct u_correct (
        .data_in       (row_data[64*w +: 64]),
        .check_in      (row_check[8*w +: 8]),
        .syndrome      (row_syndrome[8*w +: 8]),
        .data_out      (fixed_data[64*w +: 64]),
        .check_out     (fixed_check[8*w +: 8]),
        .corrected     (way_corrected[w]),
        .uncorrectable (way_uncorrectable[w])
      );
    end
  endgenerate

  // WAY SELECT
  assign serve = {2{valid4 & (op4 == OP_LOAD)}} & ld4;

  generate
    for (n = 0; n < 2; n = n + 1) begin : g_select
      wire [WAYS-1:0] hit;

      assign hit = ((n == 0) ? ld0_hit : ld1_hit) & {WAYS{serve[n]}};
      assign sel_corrected[n] = |(hit & way_corrected);
      assign sel_uncorrectable[n] = |(hit & way_uncorrectable);

      for (k = 0; k < 64; k = k + 1) begin : g_bit
        wire [WAYS-1:0] bit_term;

        for (w = 0; w < WAYS; w = w + 1) begin : g_way
          assign bit_term[w] = hit[w] & fixed_data[64*w+k];
        end

        assign sel_data[64*n+k] = |bit_term;
      end
    end
  endgenerate

  // ERROR EVENT
  // The per-way flags are registered first and the event is chosen a cycle later, so the
  // correction cycle carries no priority logic. One event per row: the lowest uncorrectable way
  // of interest, else the lowest corrected one.
  assign interest = {WAYS{valid4 & (op4 == OP_READ)}} | (ld0_hit & {WAYS{serve[0]}}) | (ld1_hit & {WAYS{serve[1]}});

  always @(posedge clk) begin
    if (!rst_n) begin
      event_error <= {WAYS{1'b0}};
    end else begin
      event_error <= interest & (way_corrected | way_uncorrectable);
    end
  end

  always @(posedge clk) begin
    event_uncorrectable <= interest & way_uncorrectable;
    event_row_syndrome <= row_syndrome;
    set5 <= set4;
  end

  assign event_pick = (|event_uncorrectable) ? event_uncorrectable : event_error;

  generate
    for (w = 0; w < WAYS; w = w + 1) begin : g_event
      if (w == 0) begin : g_first
        assign event_lower[w] = 1'b0;
        assign event_way[w] = 3'd0;
        assign event_syndrome[w] = event_row_syndrome[7:0] & {8{event_first[w]}};
      end else begin : g_next
        localparam [2:0] WAY_INDEX = w;

        assign event_lower[w] = event_lower[w-1] | event_pick[w-1];
        assign event_way[w] = event_way[w-1] | (WAY_INDEX & {3{event_first[w]}});
        assign event_syndrome[w] = event_syndrome[w-1] | (event_row_syndrome[8*w +: 8] & {8{event_first[w]}});
      end
      assign event_first[w] = event_pick[w] & ~event_lower[w];
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
    end else begin
      err_valid <= |event_error;
    end
  end

  always @(posedge clk) begin
    err_uncorrectable <= |event_uncorrectable;
    err_set <= set5;
    err_way <= event_way[WAYS-1];
    err_syndrome <= event_syndrome[WAYS-1];
  end

  // HELD ROW
  assign held_valid_next = cmd_valid ? ((cmd_op == OP_READ) | (held_valid & ~cmd_op[1])) : held_valid;
  assign held_set_next = (cmd_valid & (cmd_op == OP_READ)) ? cmd_set : held_set;

  always @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= held_valid_next;
    end
  end

  always @(posedge clk) begin
    held_set <= held_set_next;
  end

  l1d_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (valid4 & (op4 == OP_READ)),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always @(posedge hold_clk) begin
    hold_data <= fixed_data;
    hold_check <= fixed_check;
    hold_uncorrectable <= way_uncorrectable;
  end

  // WRITE PATH
  // The held row keeps the corrected codeword of every way, which is also the stored one for an
  // uncorrectable way. A way that is uncorrectable and not wholly replaced, or that was killed in
  // this or the previous cycle, is written back from it unchanged; a kill in the previous cycle
  // is not yet reflected in the registered merge bytes.
  assign kill_now = {WAYS{kill_valid & (kill_set == held_set)}} & kill_ways;
  assign kill_any = kill_now | kill_last;

  always @(posedge clk) begin
    kill_last <= kill_now;
  end

  // The fill doubleword is encoded on its own so that the merge path carries no extra multiplexer.
  l1d_secded_enc u_fill_enc (
    .data  (cmd_fill_data),
    .check (fill_check)
  );

  generate
    for (w = 0; w < WAYS; w = w + 1) begin : g_write
      wire [63:0] merged;
      wire [7:0]  merged_check;
      wire        fill_here;
      wire        replaced;
      wire        keep;
      wire        use_hold;
      wire        use_fill;
      wire        use_merge;
      wire [71:0] flip;
      wire [7:0]  merged_check_flip;

      for (k = 0; k < 8; k = k + 1) begin : g_byte
        wire from_latest;
        wire from_merge;
        wire from_hold;

        assign from_latest = latest_bytes[8*w+k];
        assign from_merge = merge_bytes[8*w+k] & ~latest_bytes[8*w+k];
        assign from_hold = ~(merge_bytes[8*w+k] | latest_bytes[8*w+k]);
        assign merged[8*k +: 8] = ({8{from_latest}} & latest_data[8*k +: 8]) | ({8{from_merge}} & merge_data[64*w+8*k +: 8]) | ({8{from_hold}} & hold_data[64*w+8*k +: 8]);
      end

      l1d_secded_enc u_enc (
        .data  (merged),
        .check (merged_check)
      );

      // Initialization (op 3) selects none of the three and so writes zeros, a valid codeword.
      assign fill_here = cmd_fill & (cmd_fill_way == w);
      assign replaced = fill_here | ((merge_full[w] | (&latest_bytes[8*w +: 8])) & ~kill_any[w]);
      assign keep = hold_uncorrectable[w] & ~replaced;
      assign use_hold = (keep | (kill_any[w] & ~fill_here)) & ~cmd_op[0];
      assign use_fill = fill_here & ~cmd_op[0];
      assign use_merge = ~use_hold & ~fill_here & ~cmd_op[0];
      assign flip = inj_mask & {72{cmd_inject & (inj_way == w)}};

      // The injected check-bit flips join the encoder's tree, which leaves the merge path one gate shorter.
      assign merged_check_flip = merged_check ^ flip[71:64];
      assign write_data[64*w +: 64] = (({64{use_hold}} & hold_data[64*w +: 64]) | ({64{use_fill}} & cmd_fill_data) | ({64{use_merge}} & merged)) ^ flip[63:0];
      assign write_check[8*w +: 8] = ({8{use_hold}} & (hold_check[8*w +: 8] ^ flip[71:64])) | ({8{use_fill}} & (fill_check ^ flip[71:64])) | ({8{use_merge}} & merged_check_flip);
    end
  endgenerate

endmodule
