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

  input  wire [1:0]                 held_valid,
  input  wire [15:0]                held_set,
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
  output reg  [2*WAYS*64-1:0]       merge_data,
  output reg  [2*WAYS*8-1:0]        merge_bytes,
  output reg  [2*WAYS-1:0]          merge_full,
  output reg  [2*WAYS*8-1:0]        latest_bytes,
  output reg  [63:0]                latest_data,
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
  wire [D-1:0]        entry_young;    // written in the previous cycle
  wire [D-1:0]        held_match;     // live, unkilled, not yet written and of its sub-bank's held set
  reg  [D*D-1:0]      older;          // [e*D+j]: entry e is older than entry j

  // UPDATE
  wire [D-1:0]        write_entry;
  wire [D-1:0]        kill_entry;
  wire [D-1:0]        release_entry;
  wire [D-1:0]        included;
  wire [D-1:0]        kept_match;
  wire [D*D-1:0]      older_next;
  reg  [D*D-1:0]      same_key;       // [e*D+j]: entries e and j hold the same sub-bank and way
  wire [D*D-1:0]      same_key_next;
  wire [WAYS-1:0]     st_way_onehot;
  wire [2*WAYS-1:0]   st_select;
  wire                st_killed;
  wire                st_match;
  wire                st_match_next;

  // PRECOMPUTED SELECTS
  reg  [8*D-1:0]      merge_pick;
  wire [8*D-1:0]      merge_pick_next;
  wire [2*WAYS*64-1:0] merge_data_next;
  wire [2*WAYS*8-1:0] merge_bytes_next;
  wire [2*WAYS-1:0]   merge_full_next;
  wire                latest_clk;
  reg  [2*D-1:0]      eligible;
  wire [2*D-1:0]      eligible_next;
  reg  [8*D-1:0]      fwd_pick0;
  reg  [8*D-1:0]      fwd_pick1;
  wire [8*D-1:0]      fwd_pick0_next;
  wire [8*D-1:0]      fwd_pick1_next;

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
  assign st_match = ~st_killed & held_valid[st_sb] & (st_set == held_set[8*st_sb +: 8]);
  assign st_match_next = ~st_killed & held_valid_next[st_sb] & (st_set == held_set_next[8*st_sb +: 8]);

  // ENTRIES
  generate
    for (e = 0; e < D; e = e + 1) begin : g_entry
      reg               live;
      reg               sb;
      reg  [7:0]        set;
      reg  [2:0]        way;
      reg  [2*WAYS-1:0] select;
      reg  [7:0]        be;
      reg               full;
      reg  [63:0]       data;
      reg               killed;
      reg               kill_old;
      reg               done;
      reg               young;
      reg               matched;
      wire [WAYS-1:0]   way_onehot;
      wire              gated_clk;

      assign way_onehot = select[WAYS-1:0] | select[2*WAYS-1:WAYS];
      assign write_entry[e] = st_valid & (st_slot == e);
      assign kill_entry[e] = kill_valid & (kill_set == set) & (|(kill_ways & way_onehot));
      assign release_entry[e] = live & (done | kill_old);
      assign included[e] = matched & write_now[sb] & ~kill_entry[e];
      assign kept_match[e] = live & ~done & ~included[e] & ~killed & ~kill_entry[e] & held_valid_next[sb] & (set == held_set_next[8*sb +: 8]);

      always @(posedge clk) begin
        if (!rst_n) begin
          live <= 1'b0;
        end else begin
          live <= write_entry[e] | (live & ~release_entry[e]);
        end
      end

      always @(posedge clk) begin
        killed <= write_entry[e] ? st_killed : (killed | kill_entry[e]);
        kill_old <= ~write_entry[e] & killed;
        done <= ~write_entry[e] & (done | included[e]);
        young <= write_entry[e];
        matched <= write_entry[e] ? st_match_next : kept_match[e];
        if (write_entry[e]) begin
          sb <= st_sb;
          set <= st_set;
          way <= st_way;
          select <= st_select;
          be <= st_be;
          full <= &st_be;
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
      assign entry_young[e] = young;
      assign held_match[e] = matched;

      // AGE ORDER
      for (j = 0; j < D; j = j + 1) begin : g_older
        if (j == e) begin : g_self
          assign older_next[D*e+j] = 1'b0;
          assign same_key_next[D*e+j] = 1'b1;
        end else begin : g_other
          wire st_key_equal;
          wire key_equal;

          assign st_key_equal = (st_sb == entry_sb[j]) & (st_way == entry_way[3*j +: 3]);
          assign key_equal = (sb == st_sb) & (way == st_way);
          assign older_next[D*e+j] = write_entry[j] | (~write_entry[e] & older[D*e+j]);
          assign same_key_next[D*e+j] = write_entry[e] ? st_key_equal : (write_entry[j] ? key_equal : same_key[D*e+j]);
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    older <= older_next;
    same_key <= same_key_next;
  end

  // ROW MERGE SELECTS
  // Entry e gives byte k to the held row when it is the youngest held entry of its sub-bank and way
  // with that byte enabled. A kill or a write removes every entry of one key together, so younger
  // entries are looked up before those two are applied.
  generate
    for (e = 0; e < D; e = e + 1) begin : g_held
      wire st_same_key;
      wire still_held;

      assign st_same_key = st_valid & st_match & (st_sb == entry_sb[e]) & (st_way == entry_way[3*e +: 3]);
      assign still_held = held_match[e] & ~included[e] & ~kill_entry[e];

      for (k = 0; k < 8; k = k + 1) begin : g_byte
        wire [D-1:0] shadow;
        wire         kept;
        wire         pick;

        for (j = 0; j < D; j = j + 1) begin : g_younger
          if (j == e) begin : g_self
            assign shadow[j] = 1'b0;
          end else begin : g_other
            assign shadow[j] = older[D*e+j] & same_key[D*e+j] & held_match[j] & entry_be[8*j+k];
          end
        end

        assign kept = still_held & entry_be[8*e+k] & ~(|shadow) & ~(st_same_key & st_be[k]);
        assign pick = write_entry[e] ? (st_match & st_be[k]) : kept;
        assign merge_pick_next[8*e+k] = pick;
      end
    end
  endgenerate

  always @(posedge clk) begin
    merge_pick <= merge_pick_next;
  end

  // ROW MERGE
  // The merged bytes of the entries already held are registered a cycle ahead of the write. The
  // store written in that cycle is kept beside them as the latest, which wins every byte it has.
  generate
    for (n = 0; n < 2*WAYS; n = n + 1) begin : g_merge_way
      wire [D-1:0] full_term;

      for (e = 0; e < D; e = e + 1) begin : g_full
        assign full_term[e] = held_match[e] & entry_full[e] & entry_select[2*WAYS*e+n];
      end

      assign merge_full_next[n] = |full_term;

      for (k = 0; k < 8; k = k + 1) begin : g_byte
        wire [D-1:0] byte_term;

        for (e = 0; e < D; e = e + 1) begin : g_pick
          assign byte_term[e] = merge_pick[8*e+k] & entry_select[2*WAYS*e+n];
        end

        assign merge_bytes_next[8*n+k] = |byte_term;

        for (i = 0; i < 8; i = i + 1) begin : g_bit
          wire [D-1:0] bit_term;

          for (e = 0; e < D; e = e + 1) begin : g_data
            assign bit_term[e] = byte_term[e] & entry_data[64*e+8*k+i];
          end

          assign merge_data_next[64*n+8*k+i] = |bit_term;
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    merge_data <= merge_data_next;
    merge_bytes <= merge_bytes_next;
    merge_full <= merge_full_next;
  end

  // LATEST STORE
  generate
    for (n = 0; n < 2*WAYS; n = n + 1) begin : g_latest
      always @(posedge clk) begin
        latest_bytes[8*n +: 8] <= st_be & {8{st_valid & st_match & st_select[n]}};
      end
    end
  endgenerate

  l1d_clock_gate u_latest_gate (
    .clk         (clk),
    .enable      (st_valid),
    .test_enable (scan_en),
    .gated_clk   (latest_clk)
  );

  always @(posedge latest_clk) begin
    latest_data <= st_data;
  end

  // FORWARD ELIGIBILITY
  // Decided in the load's macro cycle, two cycles before its forward cycle. A load sees an entry
  // whose store was accepted before the load, and a killed entry only if the load was accepted
  // before the kill; a carried load counts from the cycle in which it was accepted.
  generate
    for (n = 0; n < 2; n = n + 1) begin : g_look
      for (e = 0; e < D; e = e + 1) begin : g_eligible
        wire same_row;
        wire window;

        assign same_row = look_valid[n] & entry_live[e] & ~release_entry[e] & ~write_entry[e] & (entry_sb[e] == look_sb[n]) & (entry_set[8*e +: 8] == look_set[8*n +: 8]);
        assign window = look_carried[n] ? ~(entry_young[e] | entry_killed[e]) : ~(entry_killed[e] | kill_entry[e]);
        assign eligible_next[D*n+e] = same_row & window;
      end
    end
  endgenerate

  always @(posedge clk) begin
    eligible <= eligible_next;
  end

  // FORWARD SELECTS
  generate
    for (n = 0; n < 2; n = n + 1) begin : g_select
      for (e = 0; e < D; e = e + 1) begin : g_pick
        for (k = 0; k < 8; k = k + 1) begin : g_byte
          wire [D-1:0] shadow;
          wire         pick;

          for (j = 0; j < D; j = j + 1) begin : g_younger
            if (j == e) begin : g_self
              assign shadow[j] = 1'b0;
            end else begin : g_other
              assign shadow[j] = older[D*e+j] & same_key[D*e+j] & eligible[D*n+j] & entry_be[8*j+k];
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
