// Pending-store queue shared by the partition's two sub-banks, with load forwarding and row merge.
module l1d_psq #(
  parameter WAYS = 8,
  parameter PSQ_DEPTH = 8
) (
  input  wire                       clk,
  input  wire                       rst_n,
  input  wire                       scan_en,

  input  wire                       st_valid,
  input  wire [$clog2(PSQ_DEPTH)-1:0] st_slot,
  input  wire                       st_sb,
  input  wire [7:0]                 st_set,
  input  wire [2:0]                 st_way,
  input  wire [7:0]                 st_be,
  input  wire [63:0]                st_data,

  input  wire                       kill_valid,
  input  wire [7:0]                 kill_set,
  input  wire [WAYS-1:0]            kill_ways,

  input  wire [1:0]                 held_valid_next,
  input  wire [15:0]                held_set_next,
  input  wire [1:0]                 write_now,

  input  wire [1:0]                 look_valid,
  input  wire [1:0]                 look_sb,
  input  wire [15:0]                look_set,
  input  wire [1:0]                 look_carried,
  input  wire [WAYS-1:0]            ld0_hit,
  input  wire [WAYS-1:0]            ld1_hit,

  output wire [127:0]               fwd_data,
  output wire [15:0]                fwd_bytes,
  output wire [2*WAYS*64-1:0]       merge_data,
  output wire [2*WAYS*8-1:0]        merge_bytes,
  output wire [2*WAYS-1:0]          merge_full,
  output reg  [PSQ_DEPTH-1:0]       free
);

  localparam D = PSQ_DEPTH;

  // ENTRY STATE
  wire [D-1:0]        entry_live;
  wire [D-1:0]        entry_sb;
  wire [8*D-1:0]      entry_set;
  wire [3*D-1:0]      entry_way;
  wire [2*WAYS*D-1:0] entry_select;   // one-hot (sub-bank, way)
  wire [8*D-1:0]      entry_be;
  wire [D-1:0]        entry_full;
  wire [64*D-1:0]     entry_data;
  wire [D-1:0]        entry_killed;
  wire [D-1:0]        entry_kill_old;
  wire [D-1:0]        entry_done;
  wire [2*D-1:0]      entry_age;
  reg  [D*D-1:0]      older;          // [e*D+j]: entry e is older than entry j

  // PRECOMPUTED SELECTS
  reg  [D-1:0]        held_match;
  reg  [8*D-1:0]      merge_pick;
  reg  [8*D-1:0]      fwd_pick0;
  reg  [8*D-1:0]      fwd_pick1;

  // NEXT STATE
  wire [D-1:0]        write_entry;
  wire [D-1:0]        kill_entry;
  wire [D-1:0]        release_entry;
  wire [D-1:0]        included;
  wire [D-1:0]        live_next;
  wire [D-1:0]        killed_next;
  wire [D-1:0]        done_next;
  wire [D-1:0]        sb_next;
  wire [8*D-1:0]      set_next;
  wire [3*D-1:0]      way_next;
  wire [8*D-1:0]      be_next;
  wire [D*D-1:0]      older_next;
  wire [D-1:0]        held_match_next;
  wire [8*D-1:0]      merge_pick_next;
  wire [2*D-1:0]      eligible;
  wire [8*D-1:0]      fwd_pick0_next;
  wire [8*D-1:0]      fwd_pick1_next;
  wire [WAYS-1:0]     st_way_onehot;
  wire [2*WAYS-1:0]   st_select;
  wire                st_killed;

  genvar e;
  genvar j;
  genvar k;
  genvar n;
  genvar w;
  genvar i;

  // ARRIVING STORE
  generate
    for (w = 0; w < WAYS; w = w + 1) begin : g_st_way
      assign st_way_onehot[w] = (st_way == w);
    end
  endgenerate

  assign st_select = st_sb ? {st_way_onehot, {WAYS{1'b0}}} : {{WAYS{1'b0}}, st_way_onehot};
  assign st_killed = kill_valid & (kill_set == st_set) & (|(kill_ways & st_way_onehot));

  // ENTRY UPDATE
  generate
    for (e = 0; e < D; e = e + 1) begin : g_entry
      wire [WAYS-1:0] way_onehot;
      wire            gated_clk;

      assign way_onehot = entry_select[2*WAYS*e +: WAYS] | entry_select[2*WAYS*e+WAYS +: WAYS];
      assign write_entry[e] = st_valid & (st_slot == e);
      assign kill_entry[e] = kill_valid & (kill_set == entry_set[8*e +: 8]) & (|(kill_ways & way_onehot));
      assign release_entry[e] = entry_live[e] & (entry_done[e] | entry_kill_old[e]);
      assign included[e] = held_match[e] & write_now[entry_sb[e]] & ~kill_entry[e];

      assign live_next[e] = write_entry[e] | (entry_live[e] & ~release_entry[e]);
      assign killed_next[e] = write_entry[e] ? st_killed : (entry_killed[e] | kill_entry[e]);
      assign done_next[e] = ~write_entry[e] & (entry_done[e] | included[e]);
      assign sb_next[e] = write_entry[e] ? st_sb : entry_sb[e];
      assign set_next[8*e +: 8] = write_entry[e] ? st_set : entry_set[8*e +: 8];
      assign way_next[3*e +: 3] = write_entry[e] ? st_way : entry_way[3*e +: 3];
      assign be_next[8*e +: 8] = write_entry[e] ? st_be : entry_be[8*e +: 8];

      reg             live;
      reg             sb;
      reg  [7:0]      set;
      reg  [2:0]      way;
      reg  [2*WAYS-1:0] select;
      reg  [7:0]      be;
      reg             full;
      reg  [63:0]     data;
      reg             killed;
      reg             kill_old;
      reg             done;
      reg  [1:0]      age;

      always @(posedge clk) begin
        if (!rst_n) begin
          live <= 1'b0;
        end else begin
          live <= live_next[e];
        end
      end

      always @(posedge clk) begin
        killed <= killed_next[e];
        kill_old <= ~write_entry[e] & killed;
        done <= done_next[e];
        sb <= sb_next[e];
        set <= set_next[8*e +: 8];
        way <= way_next[3*e +: 3];
        be <= be_next[8*e +: 8];
        if (write_entry[e]) begin
          select <= st_select;
          full <= &st_be;
          age <= 2'd0;
        end else if (!age[1]) begin
          age <= age + 2'd1;
        end
      end

      // Entry data loads only when its store arrives.
      l1d_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (write_entry[e]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        data <= st_data;
      end

      assign entry_live[e] = live;
      assign entry_sb[e] = sb;
      assign entry_set[8*e +: 8] = set;
      assign entry_way[3*e +: 3] = way;
      assign entry_select[2*WAYS*e +: 2*WAYS] = select;
      assign entry_be[8*e +: 8] = be;
      assign entry_full[e] = full;
      assign entry_data[64*e +: 64] = data;
      assign entry_killed[e] = killed;
      assign entry_kill_old[e] = kill_old;
      assign entry_done[e] = done;
      assign entry_age[2*e +: 2] = age;

      // AGE ORDER
      for (j = 0; j < D; j = j + 1) begin : g_older
        if (j == e) begin : g_self
          assign older_next[D*e+j] = 1'b0;
        end else begin : g_other
          assign older_next[D*e+j] = write_entry[j] | (~write_entry[e] & older[D*e+j]);
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    older <= older_next;
  end

  // ROW MERGE SELECTS
  // Entry e gives byte k to the held row when it is the youngest held entry of its sub-bank and way
  // with that byte enabled. Computed from next state so the write cycle only multiplexes.
  generate
    for (e = 0; e < D; e = e + 1) begin : g_held
      wire held_set_equal;

      assign held_set_equal = (set_next[8*e +: 8] == held_set_next[8*sb_next[e] +: 8]);
      assign held_match_next[e] = live_next[e] & ~done_next[e] & ~killed_next[e] & held_valid_next[sb_next[e]] & held_set_equal;

      for (k = 0; k < 8; k = k + 1) begin : g_byte
        wire [D-1:0] shadow;

        for (j = 0; j < D; j = j + 1) begin : g_younger
          if (j == e) begin : g_self
            assign shadow[j] = 1'b0;
          end else begin : g_other
            assign shadow[j] = older_next[D*e+j] & held_match_next[j] & be_next[8*j+k] & (sb_next[j] == sb_next[e]) & (way_next[3*j +: 3] == way_next[3*e +: 3]);
          end
        end

        assign merge_pick_next[8*e+k] = held_match_next[e] & be_next[8*e+k] & ~(|shadow);
      end
    end
  endgenerate

  always @(posedge clk) begin
    held_match <= held_match_next;
    merge_pick <= merge_pick_next;
  end

  // ROW MERGE
  generate
    for (n = 0; n < 2*WAYS; n = n + 1) begin : g_merge_way
      wire [D-1:0] full_term;

      for (e = 0; e < D; e = e + 1) begin : g_full
        assign full_term[e] = held_match[e] & entry_full[e] & entry_select[2*WAYS*e+n];
      end

      assign merge_full[n] = |full_term;

      for (k = 0; k < 8; k = k + 1) begin : g_byte
        wire [D-1:0] byte_term;

        for (e = 0; e < D; e = e + 1) begin : g_pick
          assign byte_term[e] = merge_pick[8*e+k] & entry_select[2*WAYS*e+n];
        end

        assign merge_bytes[8*n+k] = |byte_term;

        for (i = 0; i < 8; i = i + 1) begin : g_bit
          wire [D-1:0] bit_term;

          for (e = 0; e < D; e = e + 1) begin : g_data
            assign bit_term[e] = byte_term[e] & entry_data[64*e+8*k+i];
          end

          assign merge_data[64*n+8*k+i] = |bit_term;
        end
      end
    end
  endgenerate

  // FORWARD SELECTS
  // A load in its row-register cycle sees entries written at least one cycle earlier (two when
  // carried) and killed entries until one cycle after the kill flag is set (two when carried).
  generate
    for (n = 0; n < 2; n = n + 1) begin : g_look
      for (e = 0; e < D; e = e + 1) begin : g_eligible
        wire old_enough;
        wire not_killed;

        assign old_enough = look_carried[n] ? entry_age[2*e+1] : (|entry_age[2*e +: 2]);
        assign not_killed = look_carried[n] ? ~entry_kill_old[e] : ~entry_killed[e];
        assign eligible[D*n+e] = look_valid[n] & entry_live[e] & (entry_sb[e] == look_sb[n]) & (entry_set[8*e +: 8] == look_set[8*n +: 8]) & old_enough & not_killed;
      end

      for (e = 0; e < D; e = e + 1) begin : g_pick
        for (k = 0; k < 8; k = k + 1) begin : g_byte
          wire [D-1:0] shadow;
          wire         pick;

          for (j = 0; j < D; j = j + 1) begin : g_younger
            if (j == e) begin : g_self
              assign shadow[j] = 1'b0;
            end else begin : g_other
              assign shadow[j] = older[D*e+j] & eligible[D*n+j] & entry_be[8*j+k] & (entry_way[3*j +: 3] == entry_way[3*e +: 3]);
            end
          end

          assign pick = eligible[D*n+e] & entry_be[8*e+k] & ~(|shadow);

          if (n == 0) begin : g_port0
            assign fwd_pick0_next[8*e+k] = pick;
          end else begin : g_port1
            assign fwd_pick1_next[8*e+k] = pick;
          end
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    fwd_pick0 <= fwd_pick0_next;
    fwd_pick1 <= fwd_pick1_next;
  end

  // FORWARD
  generate
    for (n = 0; n < 2; n = n + 1) begin : g_fwd
      wire [WAYS-1:0] hit;
      wire [8*D-1:0]  fwd_pick;
      wire [D-1:0]    hit_entry;

      assign hit = (n == 0) ? ld0_hit : ld1_hit;
      assign fwd_pick = (n == 0) ? fwd_pick0 : fwd_pick1;

      for (e = 0; e < D; e = e + 1) begin : g_hit
        assign hit_entry[e] = |(hit & (entry_select[2*WAYS*e +: WAYS] | entry_select[2*WAYS*e+WAYS +: WAYS]));
      end

      for (k = 0; k < 8; k = k + 1) begin : g_byte
        wire [D-1:0] byte_term;

        for (e = 0; e < D; e = e + 1) begin : g_pick
          assign byte_term[e] = fwd_pick[8*e+k] & hit_entry[e];
        end

        assign fwd_bytes[8*n+k] = |byte_term;

        for (i = 0; i < 8; i = i + 1) begin : g_bit
          wire [D-1:0] bit_term;

          for (e = 0; e < D; e = e + 1) begin : g_data
            assign bit_term[e] = byte_term[e] & entry_data[64*e+8*k+i];
          end

          assign fwd_data[64*n+8*k+i] = |bit_term;
        end
      end
    end
  endgenerate

  // RELEASE
  always @(posedge clk) begin
    if (!rst_n) begin
      free <= {D{1'b0}};
    end else begin
      free <= release_entry;
    end
  end

endmodule
