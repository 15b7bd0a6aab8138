// Top level of the L1 data cache with its control units, tag pipes and four partitions.
module l1d_top #(
  parameter WAYS = 8
) (
  input  wire         clk,
  input  wire         rst_n,

  // LOAD PORTS
  input  wire         ld0_req_valid,
  output wire         ld0_req_ready,
  input  wire [45:0]  ld0_req_addr,
  output wire         ld0_rsp_valid,
  output wire [63:0]  ld0_rsp_data,
  output wire         ld0_rsp_hit,
  output wire [2:0]   ld0_rsp_way,
  output wire         ld0_rsp_corrected,
  output wire         ld0_rsp_uncorrectable,
  input  wire         ld1_req_valid,
  output wire         ld1_req_ready,
  input  wire [45:0]  ld1_req_addr,
  output wire         ld1_rsp_valid,
  output wire [63:0]  ld1_rsp_data,
  output wire         ld1_rsp_hit,
  output wire [2:0]   ld1_rsp_way,
  output wire         ld1_rsp_corrected,
  output wire         ld1_rsp_uncorrectable,

  // STORE PORT AND KILL NOTICE
  input  wire         st_req_valid,
  output wire         st_req_ready,
  input  wire [45:0]  st_req_addr,
  input  wire [2:0]   st_req_way,
  input  wire [7:0]   st_req_be,
  input  wire [63:0]  st_req_data,
  output wire         st_kill_valid,
  output wire [7:0]   st_kill_set,
  output wire [2:0]   st_kill_way,

  // LINE FILL PORT
  input  wire         fill_valid,
  output wire         fill_ready,
  input  wire [39:0]  fill_line,
  input  wire         fill_beat,
  input  wire [255:0] fill_data,
  output wire         fill_done_valid,
  output wire         fill_done_cancelled,

  // CROSS-INVALIDATE PORT
  input  wire         inv_valid,
  output wire         inv_ready,
  input  wire [39:0]  inv_line,

  // AHB-LITE REGISTERS
  input  wire         hclk,
  input  wire         hresetn,
  input  wire         ahb_hsel,
  input  wire [7:0]   ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output wire         ahb_hreadyout,
  output wire [31:0]  ahb_hrdata,
  output wire         ahb_hresp,

  // SCAN
  input  wire         scan_en,
  input  wire         scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [39:0]  scan_in,        // stitched after placement
  // verilator lint_on UNUSEDSIGNAL
  output wire [39:0]  scan_out,

  // TAP
  input  wire         tck,
  input  wire         trst_n,
  input  wire         tap_tms,
  input  wire         tap_tdi,
  output wire         tap_tdo
);

  localparam PSQ_DEPTH = 8;
  localparam CHECKS = (WAYS + 3) / 4;
  localparam PART_MACROS = 2 * (WAYS + CHECKS);

  // RESETS
  wire core_rst_n;
  wire ahb_rst_n;
  wire ahb_rst_core_n;

  l1d_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_n_out   (core_rst_n)
  );

  l1d_reset_sync u_ahb_reset (
    .clk         (hclk),
    .async_rst_n (hresetn),
    .scan_mode   (scan_mode),
    .rst_n_out   (ahb_rst_n)
  );

  // hresetn as the clk side sees it, which keeps the register crossing shut
  // until the AHB side's reset has cleared its request.
  l1d_reset_sync u_ahb_reset_core (
    .clk         (clk),
    .async_rst_n (hresetn),
    .scan_mode   (scan_mode),
    .rst_n_out   (ahb_rst_core_n)
  );

  // CONTROL NETS
  wire                   mbist_start;
  wire                   mbist_busy;
  wire                   ready_enable;
  wire                   ld0_rsp_registered;
  wire                   ld1_rsp_registered;
  wire                   st_kill_registered;
  wire                   fill_done_registered;
  wire                   init_active;
  wire [7:0]             init_set;
  wire                   init_done;
  wire                   force_slot;
  wire                   tag_hold;
  wire                   tag_pending;
  wire                   kill_backpressure;
  wire                   kill_blocked;
  wire                   hold_loads;
  wire                   hold_ld1;
  wire                   inval_hold;

  wire [7:0]             want_read;
  wire [63:0]            read_set;
  wire [7:0]             want_write;
  wire [63:0]            write_set;
  wire [7:0]             write_fill;
  wire [7:0]             read_grant;
  wire [7:0]             write_grant;

  wire [7:0]             slot_valid;
  wire [15:0]            slot_op;
  wire [63:0]            slot_set;
  wire [15:0]            slot_ld;
  wire [7:0]             slot_fill;
  wire [7:0]             slot_inject;
  wire [1:0]             slot_carried;

  wire                   inval_pending;
  wire [39:0]            inval_line;
  wire                   inval_grant;
  wire [1:0]             inval_match;

  wire [1:0]             pipe_valid;
  wire [1:0]             pipe_load;
  wire [79:0]            pipe_line;
  wire                   slot_lookup;
  wire [15:0]            valid_set;
  wire [2*WAYS-1:0]      valid_row;
  wire [1:0]             clear_valid;
  wire [15:0]            clear_set;
  wire [2*WAYS-1:0]      clear_ways;
  wire [2*WAYS-1:0]      hit_ways;
  wire [2*WAYS-1:0]      result_ways;
  wire [1:0]             result_load;
  wire [5:0]             result_way;
  wire [15:0]            result_set;
  wire [1:0]             tag_error_valid;
  wire [1:0]             tag_error_inval;
  wire                   inval_error0;
  wire [15:0]            tag_error_set;
  wire [2*WAYS-1:0]      tag_error_ways;

  wire                   fill_active;
  // verilator lint_off UNUSEDSIGNAL
  wire [39:0]            fill_line_q;     // the tag is used inside the fill unit
  // verilator lint_on UNUSEDSIGNAL
  wire [7:0]             fill_choose_set;
  wire [39:0]            fill_match_line;
  wire [511:0]           fill_line_data;
  wire [2:0]             victim_way;
  wire [WAYS-1:0]        victim_row_valid;
  wire [WAYS-1:0]        victim_row_plru;
  wire                   victim_valid;
  wire [WAYS-1:0]        victim_onehot;
  wire [WAYS-1:0]        victim_way_onehot;
  wire [WAYS-1:0]        fenced_ways;
  wire                   victim_kill_queued;
  wire                   victim_kill_pending;
  wire [7:0]             row_pending;
  wire [7:0]             row_written;
  wire                   tag_write;
  wire [33:0]            tag_word0;
  wire [33:0]            tag_word1;
  wire                   fill_set_valid;

  wire                   store_drop;
  wire [3:0]             store_valid;
  wire [2:0]             store_slot;
  wire                   store_sb;
  wire [7:0]             store_set;
  wire [2:0]             store_way;
  wire [7:0]             store_be;
  wire [63:0]            store_data;
  wire                   kill_valid;
  wire [7:0]             kill_set;
  wire [WAYS-1:0]        kill_ways;

  wire                   inj_data_armed;
  wire                   inj_data_used;
  wire [2:0]             inj_way;
  wire [71:0]            inj_mask;
  wire                   inj_tag_armed;
  wire                   inj_tag_copy;
  wire [33:0]            inj_tag_mask;
  wire                   inj_tag_used;

  wire [4*PSQ_DEPTH-1:0] psq_free;
  wire [3:0]             part0_valid;
  wire [255:0]           part0_data;
  wire [3:0]             part0_corrected;
  wire [3:0]             part0_uncorrectable;
  wire [3:0]             part1_valid;
  wire [255:0]           part1_data;
  wire [3:0]             part1_corrected;
  wire [3:0]             part1_uncorrectable;
  wire [7:0]             err_valid;
  wire [7:0]             err_uncorrectable;
  wire [63:0]            err_set;
  wire [23:0]            err_way;
  wire [63:0]            err_syndrome;
  wire [3:0]             part_done;
  wire [4*PART_MACROS-1:0] part_fail;

  wire                   bist_sel;
  wire                   bist_ce;
  wire                   bist_we;
  wire [7:0]             bist_addr;
  wire                   bist_wvalue;
  wire                   bist_check;
  wire                   bist_expect;
  wire [2*WAYS-1:0]      tag_mismatch;

  assign ready_enable = core_rst_n & ~mbist_busy;

  // OUTPUT VALIDS
  // Valids are withheld from the cycle reset reaches the domain, one cycle before their registers clear.
  assign ld0_rsp_valid = ld0_rsp_registered & core_rst_n;
  assign ld1_rsp_valid = ld1_rsp_registered & core_rst_n;
  assign st_kill_valid = st_kill_registered & core_rst_n;
  assign fill_done_valid = fill_done_registered & core_rst_n;
  assign hold_loads = force_slot | tag_hold | kill_backpressure | inval_hold;
  // An invalidate's tag error goes to the log with pipe 0's set and ways only where pipe 0 found it; the
  // invalidate flag alone is set in every cycle that pipe 0 holds no load, idle ones too.
  assign inval_error0 = tag_error_valid[0] & tag_error_inval[0];
  assign victim_way_onehot = {{WAYS-1{1'b0}}, 1'b1} << victim_way;
  assign scan_out = 40'd0;

  // INITIALIZATION
  l1d_init u_init (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .init_active (init_active),
    .init_set    (init_set),
    .init_done   (init_done)
  );

  // ARBITER
  l1d_arbiter u_arbiter (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ld0_req_valid  (ld0_req_valid),
    .ld0_req_addr   (ld0_req_addr),
    .ld1_req_valid  (ld1_req_valid),
    .ld1_req_addr   (ld1_req_addr),
    .ld0_req_ready  (ld0_req_ready),
    .ld1_req_ready  (ld1_req_ready),
    .ready_enable   (ready_enable),
    .run            (init_done),
    .hold_loads     (hold_loads),
    .hold_ld1       (hold_ld1),
    .init_active    (init_active),
    .init_set       (init_set),
    .want_read      (want_read),
    .read_set       (read_set),
    .want_write     (want_write),
    .write_set      (write_set),
    .write_fill     (write_fill),
    .read_grant     (read_grant),
    .write_grant    (write_grant),
    .inj_data_armed (inj_data_armed),
    .inj_data_used  (inj_data_used),
    .inval_pending  (inval_pending),
    .inval_blocked  (tag_pending | kill_blocked),
    .inval_line     (inval_line),
    .inval_grant    (inval_grant),
    .pipe0_valid    (pipe_valid[0]),
    .pipe0_load     (pipe_load[0]),
    .pipe0_line     (pipe_line[39:0]),
    .pipe1_valid    (pipe_valid[1]),
    .pipe1_load     (pipe_load[1]),
    .pipe1_line     (pipe_line[79:40]),
    .slot_lookup    (slot_lookup),
    .slot_valid     (slot_valid),
    .slot_op        (slot_op),
    .slot_set       (slot_set),
    .slot_ld        (slot_ld),
    .slot_fill      (slot_fill),
    .slot_inject    (slot_inject),
    .slot_carried   (slot_carried)
  );

  // READ-MODIFY-WRITE SCHEDULER
  l1d_rmw_sched #(
    .PSQ_DEPTH (PSQ_DEPTH)
  ) u_rmw_sched (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .run          (init_done),
    .ready_enable (ready_enable),
    .st_req_valid (st_req_valid),
    .st_req_ready (st_req_ready),
    .st_req_addr  (st_req_addr),
    .st_req_way   (st_req_way),
    .st_req_be    (st_req_be),
    .st_req_data  (st_req_data),
    .store_drop   (store_drop),
    .store_valid  (store_valid),
    .store_slot   (store_slot),
    .store_sb     (store_sb),
    .store_set    (store_set),
    .store_way    (store_way),
    .store_be     (store_be),
    .store_data   (store_data),
    .psq_free     (psq_free),
    .fill_pending (row_pending),
    .fill_set     (fill_line_q[7:0]),
    .fill_written (row_written),
    .want_read    (want_read),
    .read_set     (read_set),
    .want_write   (want_write),
    .write_set    (write_set),
    .write_fill   (write_fill),
    .read_grant   (read_grant),
    .write_grant  (write_grant),
    .force_slot   (force_slot)
  );

  // INVALIDATE BUFFER
  l1d_inval u_inval (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .run          (init_done),
    .ready_enable (ready_enable),
    .hold_ports   (kill_backpressure),
    .kill_blocked (kill_blocked),
    .inv_valid    (inv_valid),
    .inv_ready    (inv_ready),
    .inv_line     (inv_line),
    .grant        (inval_grant),
    .pending      (inval_pending),
    .line         (inval_line),
    .hold_ld1     (hold_ld1),
    .hold_loads   (inval_hold)
  );

  // TAG PIPES
  genvar n;
  generate
    for (n = 0; n < 2; n = n + 1) begin : g_pipe
      l1d_tag_pipe #(
        .WAYS (WAYS)
      ) u_tag_pipe (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .request_valid (pipe_valid[n]),
        .request_load  (pipe_load[n]),
        .request_line  (pipe_line[40*n +: 40]),
        .write_valid   (tag_write),
        .write_set     (fill_line_q[7:0]),
        .write_way     (victim_way_onehot),
        .write_word    (n == 0 ? tag_word0 : tag_word1),
        .valid_set     (valid_set[8*n +: 8]),
        .valid_row     (valid_row[WAYS*n +: WAYS]),
        .fill_active   (fill_active),
        .fill_line     (fill_match_line),
        .fill_match    (inval_match[n]),
        .clear_valid   (clear_valid[n]),
        .clear_set     (clear_set[8*n +: 8]),
        .clear_ways    (clear_ways[WAYS*n +: WAYS]),
        .hit_ways      (hit_ways[WAYS*n +: WAYS]),
        .result_ways   (result_ways[WAYS*n +: WAYS]),
        .result_load   (result_load[n]),
        .result_way    (result_way[3*n +: 3]),
        .result_set    (result_set[8*n +: 8]),
        .error_valid   (tag_error_valid[n]),
        .error_inval   (tag_error_inval[n]),
        .error_set     (tag_error_set[8*n +: 8]),
        .error_ways    (tag_error_ways[WAYS*n +: WAYS]),
        .bist_sel      (bist_sel),
        .bist_ce       (bist_ce),
        .bist_we       (bist_we),
        .bist_addr     (bist_addr),
        .bist_wvalue   (bist_wvalue),
        .bist_check    (bist_check),
        .bist_expect   (bist_expect),
        .bist_mismatch (tag_mismatch[WAYS*n +: WAYS])
      );
    end
  endgenerate

  // FLOP VALID BITS
  l1d_valid_bits #(
    .WAYS (WAYS)
  ) u_valid_bits (
    .clk          (clk),
    .scan_en      (scan_en),
    .read0_set    (valid_set[7:0]),
    .read0_row    (valid_row[WAYS-1:0]),
    .read1_set    (valid_set[15:8]),
    .read1_row    (valid_row[2*WAYS-1:WAYS]),
    .read2_set    (fill_choose_set),
    .read2_row    (victim_row_valid),
    .clear0_valid (clear_valid[0]),
    .clear0_set   (clear_set[7:0]),
    .clear0_ways  (clear_ways[WAYS-1:0]),
    .clear1_valid (clear_valid[1]),
    .clear1_set   (clear_set[15:8]),
    .clear1_ways  (clear_ways[2*WAYS-1:WAYS]),
    .victim_valid (victim_valid),
    .victim_set   (fill_choose_set),
    .victim_ways  (victim_onehot),
    .init_active  (init_active),
    .init_set     (init_set),
    .set_valid    (fill_set_valid),
    .set_set      (fill_line_q[7:0]),
    .set_ways     (victim_way_onehot)
  );

  // PSEUDO-LRU
  l1d_plru #(
    .WAYS        (WAYS)
  ) u_plru (
    .clk         (clk),
    .scan_en     (scan_en),
    .read0_set   (valid_set[7:0]),
    .read1_set   (valid_set[15:8]),
    .hit0_valid  (|result_ways[WAYS-1:0]),
    .hit0_set    (result_set[7:0]),
    .hit0_way    (result_ways[WAYS-1:0]),
    .hit1_valid  (|result_ways[2*WAYS-1:WAYS]),
    .hit1_set    (result_set[15:8]),
    .hit1_way    (result_ways[2*WAYS-1:WAYS]),
    .use_valid   (victim_valid),
    .use_set     (fill_choose_set),
    .init_active (init_active),
    .init_set    (init_set),
    .use_way     (victim_onehot),
    .use_fenced  (fenced_ways),
    .use_row     (victim_row_plru)
  );

  // LINE FILL
  l1d_fill #(
    .WAYS (WAYS)
  ) u_fill (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .run                 (init_done),
    .ready_enable        (ready_enable),
    .hold_ports          (kill_backpressure),
    .fill_valid          (fill_valid),
    .fill_ready          (fill_ready),
    .fill_line           (fill_line),
    .fill_beat           (fill_beat),
    .fill_data           (fill_data),
    .fill_done_valid     (fill_done_registered),
    .fill_done_cancelled (fill_done_cancelled),
    .active              (fill_active),
    .line                (fill_line_q),
    .choose_set          (fill_choose_set),
    .match_line          (fill_match_line),
    .line_data           (fill_line_data),
    .victim_way          (victim_way),
    .valid_row           (victim_row_valid),
    .plru_row            (victim_row_plru),
    .fenced_ways         (fenced_ways),
    .victim_valid        (victim_valid),
    .victim_onehot       (victim_onehot),
    .kill_queued         (victim_kill_queued),
    .kill_pending        (victim_kill_pending),
    .row_pending         (row_pending),
    .row_written         (row_written),
    .slot_lookup         (slot_lookup),
    .inval_match         (|inval_match),
    .tag_hold            (tag_hold),
    .tag_pending         (tag_pending),
    .tag_write           (tag_write),
    .tag_word0           (tag_word0),
    .tag_word1           (tag_word1),
    .set_valid           (fill_set_valid),
    .inj_tag_armed       (inj_tag_armed),
    .inj_tag_copy        (inj_tag_copy),
    .inj_tag_mask        (inj_tag_mask),
    .inj_tag_used        (inj_tag_used)
  );

  // KILLS AND NOTICES
  l1d_kill #(
    .WAYS (WAYS)
  ) u_kill (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .pipe0_valid   (clear_valid[0]),
    .pipe0_set     (clear_set[7:0]),
    .pipe0_ways    (clear_ways[WAYS-1:0]),
    .pipe1_valid   (clear_valid[1]),
    .pipe1_set     (clear_set[15:8]),
    .pipe1_ways    (clear_ways[2*WAYS-1:WAYS]),
    .fill_valid    (victim_valid),
    .fill_set      (fill_choose_set),
    .fill_ways     (victim_onehot),
    .backpressure  (kill_backpressure),
    .blocked       (kill_blocked),
    .kill_valid    (kill_valid),
    .kill_set      (kill_set),
    .kill_ways     (kill_ways),
    .notice_valid  (st_kill_registered),
    .notice_set    (st_kill_set),
    .notice_way    (st_kill_way),
    .store_set     (st_req_addr[13:6]),
    .store_way     (st_req_way),
    .store_drop    (store_drop),
    .query_set     (fill_line_q[7:0]),
    .query_way     (victim_way),
    .query_queued  (victim_kill_queued),
    .query_pending (victim_kill_pending)
  );

  // PARTITIONS
  // Partition p owns sub-banks p and p + 4, its local sub-bank 1 in the upper half of each vector.
  wire [7:0]   part_cmd_valid;
  wire [15:0]  part_cmd_op;
  wire [63:0]  part_cmd_set;
  wire [15:0]  part_cmd_ld;
  wire [7:0]   part_cmd_fill;
  wire [511:0] part_fill_data;
  wire [7:0]   part_cmd_inject;
  wire [7:0]   part_err_valid;
  wire [7:0]   part_err_uncorrectable;
  wire [63:0]  part_err_set;
  wire [23:0]  part_err_way;
  wire [63:0]  part_err_syndrome;
  // verilator lint_off UNUSEDSIGNAL
  wire [39:0]  part_scan_out;           // stitched after placement
  // verilator lint_on UNUSEDSIGNAL

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_bank_map
      assign part_cmd_valid[2*p +: 2] = {slot_valid[p+4], slot_valid[p]};
      assign part_cmd_op[4*p +: 4] = {slot_op[2*(p+4) +: 2], slot_op[2*p +: 2]};
      assign part_cmd_set[16*p +: 16] = {slot_set[8*(p+4) +: 8], slot_set[8*p +: 8]};
      assign part_cmd_ld[4*p +: 4] = {slot_ld[2*(p+4) +: 2], slot_ld[2*p +: 2]};
      assign part_cmd_fill[2*p +: 2] = {slot_fill[p+4], slot_fill[p]};
      assign part_fill_data[128*p +: 128] = {fill_line_data[64*(p+4) +: 64], fill_line_data[64*p +: 64]};
      assign part_cmd_inject[2*p +: 2] = {slot_inject[p+4], slot_inject[p]};
      assign err_valid[p] = part_err_valid[2*p];
      assign err_valid[p+4] = part_err_valid[2*p+1];
      assign err_uncorrectable[p] = part_err_uncorrectable[2*p];
      assign err_uncorrectable[p+4] = part_err_uncorrectable[2*p+1];
      assign err_set[8*p +: 8] = part_err_set[16*p +: 8];
      assign err_set[8*(p+4) +: 8] = part_err_set[16*p+8 +: 8];
      assign err_way[3*p +: 3] = part_err_way[6*p +: 3];
      assign err_way[3*(p+4) +: 3] = part_err_way[6*p+3 +: 3];
      assign err_syndrome[8*p +: 8] = part_err_syndrome[16*p +: 8];
      assign err_syndrome[8*(p+4) +: 8] = part_err_syndrome[16*p+8 +: 8];
    end
  endgenerate

  l1d_part u_part0 (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .scan_in               (10'd0),
    .scan_out              (part_scan_out[9:0]),
    .cmd_valid             (part_cmd_valid[1:0]),
    .cmd_op                (part_cmd_op[3:0]),
    .cmd_set               (part_cmd_set[15:0]),
    .cmd_ld                (part_cmd_ld[3:0]),
    .cmd_fill              (part_cmd_fill[1:0]),
    .cmd_fill_way          ({victim_way, victim_way}),
    .cmd_fill_data         (part_fill_data[127:0]),
    .cmd_inject            (part_cmd_inject[1:0]),
    .inj_way               (inj_way),
    .inj_mask              (inj_mask),
    .ld_carried            (slot_carried),
    .ld0_hit               (hit_ways[WAYS-1:0]),
    .ld1_hit               (hit_ways[2*WAYS-1:WAYS]),
    .st_valid              (store_valid[0]),
    .st_slot               (store_slot),
    .st_sb                 (store_sb),
    .st_set                (store_set),
    .st_way                (store_way),
    .st_be                 (store_be),
    .st_data               (store_data),
    .kill_valid            (kill_valid),
    .kill_set              (kill_set),
    .kill_ways             (kill_ways),
    .mbist_start           (mbist_start),
    .ld0_rsp_valid         (part0_valid[0]),
    .ld1_rsp_valid         (part1_valid[0]),
    .ld0_rsp_data          (part0_data[63:0]),
    .ld1_rsp_data          (part1_data[63:0]),
    .ld0_rsp_corrected     (part0_corrected[0]),
    .ld1_rsp_corrected     (part1_corrected[0]),
    .ld0_rsp_uncorrectable (part0_uncorrectable[0]),
    .ld1_rsp_uncorrectable (part1_uncorrectable[0]),
    .psq_free              (psq_free[PSQ_DEPTH*1-1:PSQ_DEPTH*0]),
    .err_valid             (part_err_valid[1:0]),
    .err_uncorrectable     (part_err_uncorrectable[1:0]),
    .err_set               (part_err_set[15:0]),
    .err_way               (part_err_way[5:0]),
    .err_syndrome          (part_err_syndrome[15:0]),
    .mbist_done            (part_done[0]),
    .mbist_fail            (part_fail[PART_MACROS*1-1:PART_MACROS*0])
  );

  l1d_part u_part1 (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .scan_in               (10'd0),
    .scan_out              (part_scan_out[19:10]),
    .cmd_valid             (part_cmd_valid[3:2]),
    .cmd_op                (part_cmd_op[7:4]),
    .cmd_set               (part_cmd_set[31:16]),
    .cmd_ld                (part_cmd_ld[7:4]),
    .cmd_fill              (part_cmd_fill[3:2]),
    .cmd_fill_way          ({victim_way, victim_way}),
    .cmd_fill_data         (part_fill_data[255:128]),
    .cmd_inject            (part_cmd_inject[3:2]),
    .inj_way               (inj_way),
    .inj_mask              (inj_mask),
    .ld_carried            (slot_carried),
    .ld0_hit               (hit_ways[WAYS-1:0]),
    .ld1_hit               (hit_ways[2*WAYS-1:WAYS]),
    .st_valid              (store_valid[1]),
    .st_slot               (store_slot),
    .st_sb                 (store_sb),
    .st_set                (store_set),
    .st_way                (store_way),
    .st_be                 (store_be),
    .st_data               (store_data),
    .kill_valid            (kill_valid),
    .kill_set              (kill_set),
    .kill_ways             (kill_ways),
    .mbist_start           (mbist_start),
    .ld0_rsp_valid         (part0_valid[1]),
    .ld1_rsp_valid         (part1_valid[1]),
    .ld0_rsp_data          (part0_data[127:64]),
    .ld1_rsp_data          (part1_data[127:64]),
    .ld0_rsp_corrected     (part0_corrected[1]),
    .ld1_rsp_corrected     (part1_corrected[1]),
    .ld0_rsp_uncorrectable (part0_uncorrectable[1]),
    .ld1_rsp_uncorrectable (part1_uncorrectable[1]),
    .psq_free              (psq_free[PSQ_DEPTH*2-1:PSQ_DEPTH*1]),
    .err_valid             (part_err_valid[3:2]),
    .err_uncorrectable     (part_err_uncorrectable[3:2]),
    .err_set               (part_err_set[31:16]),
    .err_way               (part_err_way[11:6]),
    .err_syndrome          (part_err_syndrome[31:16]),
    .mbist_done            (part_done[1]),
    .mbist_fail            (part_fail[PART_MACROS*2-1:PART_MACROS*1])
  );

  l1d_part u_part2 (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .scan_in               (10'd0),
    .scan_out              (part_scan_out[29:20]),
    .cmd_valid             (part_cmd_valid[5:4]),
    .cmd_op                (part_cmd_op[11:8]),
    .cmd_set               (part_cmd_set[47:32]),
    .cmd_ld                (part_cmd_ld[11:8]),
    .cmd_fill              (part_cmd_fill[5:4]),
    .cmd_fill_way          ({victim_way, victim_way}),
    .cmd_fill_data         (part_fill_data[383:256]),
    .cmd_inject            (part_cmd_inject[5:4]),
    .inj_way               (inj_way),
    .inj_mask              (inj_mask),
    .ld_carried            (slot_carried),
    .ld0_hit               (hit_ways[WAYS-1:0]),
    .ld1_hit               (hit_ways[2*WAYS-1:WAYS]),
    .st_valid              (store_valid[2]),
    .st_slot               (store_slot),
    .st_sb                 (store_sb),
    .st_set                (store_set),
    .st_way                (store_way),
    .st_be                 (store_be),
    .st_data               (store_data),
    .kill_valid            (kill_valid),
    .kill_set              (kill_set),
    .kill_ways             (kill_ways),
    .mbist_start           (mbist_start),
    .ld0_rsp_valid         (part0_valid[2]),
    .ld1_rsp_valid         (part1_valid[2]),
    .ld0_rsp_data          (part0_data[191:128]),
    .ld1_rsp_data          (part1_data[191:128]),
    .ld0_rsp_corrected     (part0_corrected[2]),
    .ld1_rsp_corrected     (part1_corrected[2]),
    .ld0_rsp_uncorrectable (part0_uncorrectable[2]),
    .ld1_rsp_uncorrectable (part1_uncorrectable[2]),
    .psq_free              (psq_free[PSQ_DEPTH*3-1:PSQ_DEPTH*2]),
    .err_valid             (part_err_valid[5:4]),
    .err_uncorrectable     (part_err_uncorrectable[5:4]),
    .err_set               (part_err_set[47:32]),
    .err_way               (part_err_way[17:12]),
    .err_syndrome          (part_err_syndrome[47:32]),
    .mbist_done            (part_done[2]),
    .mbist_fail            (part_fail[PART_MACROS*3-1:PART_MACROS*2])
  );

  l1d_part u_part3 (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .scan_in               (10'd0),
    .scan_out              (part_scan_out[39:30]),
    .cmd_valid             (part_cmd_valid[7:6]),
    .cmd_op                (part_cmd_op[15:12]),
    .cmd_set               (part_cmd_set[63:48]),
    .cmd_ld                (part_cmd_ld[15:12]),
    .cmd_fill              (part_cmd_fill[7:6]),
    .cmd_fill_way          ({victim_way, victim_way}),
    .cmd_fill_data         (part_fill_data[511:384]),
    .cmd_inject            (part_cmd_inject[7:6]),
    .inj_way               (inj_way),
    .inj_mask              (inj_mask),
    .ld_carried            (slot_carried),
    .ld0_hit               (hit_ways[WAYS-1:0]),
    .ld1_hit               (hit_ways[2*WAYS-1:WAYS]),
    .st_valid              (store_valid[3]),
    .st_slot               (store_slot),
    .st_sb                 (store_sb),
    .st_set                (store_set),
    .st_way                (store_way),
    .st_be                 (store_be),
    .st_data               (store_data),
    .kill_valid            (kill_valid),
    .kill_set              (kill_set),
    .kill_ways             (kill_ways),
    .mbist_start           (mbist_start),
    .ld0_rsp_valid         (part0_valid[3]),
    .ld1_rsp_valid         (part1_valid[3]),
    .ld0_rsp_data          (part0_data[255:192]),
    .ld1_rsp_data          (part1_data[255:192]),
    .ld0_rsp_corrected     (part0_corrected[3]),
    .ld1_rsp_corrected     (part1_corrected[3]),
    .ld0_rsp_uncorrectable (part0_uncorrectable[3]),
    .ld1_rsp_uncorrectable (part1_uncorrectable[3]),
    .psq_free              (psq_free[PSQ_DEPTH*4-1:PSQ_DEPTH*3]),
    .err_valid             (part_err_valid[7:6]),
    .err_uncorrectable     (part_err_uncorrectable[7:6]),
    .err_set               (part_err_set[63:48]),
    .err_way               (part_err_way[23:18]),
    .err_syndrome          (part_err_syndrome[63:48]),
    .mbist_done            (part_done[3]),
    .mbist_fail            (part_fail[PART_MACROS*4-1:PART_MACROS*3])
  );

  // LOAD RESPONSES
  l1d_resp u_resp0 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .lookup_load        (result_load[0]),
    .lookup_hit         (|result_ways[WAYS-1:0]),
    .lookup_way         (result_way[2:0]),
    .part_valid         (part0_valid),
    .part_data          (part0_data),
    .part_corrected     (part0_corrected),
    .part_uncorrectable (part0_uncorrectable),
    .rsp_valid          (ld0_rsp_registered),
    .rsp_data           (ld0_rsp_data),
    .rsp_hit            (ld0_rsp_hit),
    .rsp_way            (ld0_rsp_way),
    .rsp_corrected      (ld0_rsp_corrected),
    .rsp_uncorrectable  (ld0_rsp_uncorrectable)
  );

  l1d_resp u_resp1 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .lookup_load        (result_load[1]),
    .lookup_hit         (|result_ways[2*WAYS-1:WAYS]),
    .lookup_way         (result_way[5:3]),
    .part_valid         (part1_valid),
    .part_data          (part1_data),
    .part_corrected     (part1_corrected),
    .part_uncorrectable (part1_uncorrectable),
    .rsp_valid          (ld1_rsp_registered),
    .rsp_data           (ld1_rsp_data),
    .rsp_hit            (ld1_rsp_hit),
    .rsp_way            (ld1_rsp_way),
    .rsp_corrected      (ld1_rsp_corrected),
    .rsp_uncorrectable  (ld1_rsp_uncorrectable)
  );

  // REGISTERS
  l1d_regs #(
    .WAYS (WAYS)
  ) u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .err_valid         (err_valid),
    .err_uncorrectable (err_uncorrectable),
    .err_set           (err_set),
    .err_way           (err_way),
    .err_syndrome      (err_syndrome),
    .tag_err_valid     ({(tag_error_valid[0] & tag_error_inval[0]) | (tag_error_valid[1] & tag_error_inval[1]),
                         tag_error_valid[1] & ~tag_error_inval[1],
                         tag_error_valid[0] & ~tag_error_inval[0]}),
    .tag_err_set       ({inval_error0 ? tag_error_set[7:0] : tag_error_set[15:8],
                         tag_error_set[15:8],
                         tag_error_set[7:0]}),
    .tag_err_ways      ({inval_error0 ? tag_error_ways[WAYS-1:0] : tag_error_ways[2*WAYS-1:WAYS],
                         tag_error_ways[2*WAYS-1:WAYS],
                         tag_error_ways[WAYS-1:0]}),
    .inj_data_armed    (inj_data_armed),
    .inj_way           (inj_way),
    .inj_mask          (inj_mask),
    .inj_data_used     (inj_data_used),
    .inj_tag_armed     (inj_tag_armed),
    .inj_tag_copy      (inj_tag_copy),
    .inj_tag_mask      (inj_tag_mask),
    .inj_tag_used      (inj_tag_used),
    .fenced_ways       (fenced_ways),
    .hclk              (hclk),
    .hresetn           (ahb_rst_n),
    .hresetn_core      (ahb_rst_core_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp)
  );

  // TAP AND MEMORY BIST
  l1d_test_ctrl #(
    .WAYS (WAYS)
  ) u_test_ctrl (
    .tck          (tck),
    .trst_n       (trst_n),
    .tap_tms      (tap_tms),
    .tap_tdi      (tap_tdi),
    .tap_tdo      (tap_tdo),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_mode    (scan_mode),
    .mbist_start  (mbist_start),
    .mbist_busy   (mbist_busy),
    .part_done    (part_done),
    .part_fail    (part_fail),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_wvalue  (bist_wvalue),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .tag_mismatch (tag_mismatch)
  );

endmodule
