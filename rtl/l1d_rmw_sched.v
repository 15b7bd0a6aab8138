// Store acceptance, pending-store queue credits and read-modify-write scheduling of the eight sub-banks.
module l1d_rmw_sched #(
  parameter PSQ_DEPTH = 8
) (
  input  wire                      clk,
  input  wire                      rst_n,
  input  wire                      run,
  input  wire                      ready_enable,

  // STORE PORT
  input  wire                      st_req_valid,
  output wire                      st_req_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [45:0]               st_req_addr,    // the tag is not needed, the way comes with the store
  // verilator lint_on UNUSEDSIGNAL
  input  wire [2:0]                st_req_way,
  input  wire [7:0]                st_req_be,
  input  wire [63:0]               st_req_data,
  input  wire                      store_drop,

  // STORES TO THE PARTITIONS
  output reg  [3:0]                store_valid,
  output reg  [$clog2(PSQ_DEPTH)-1:0] store_slot,
  output reg                       store_sb,
  output reg  [7:0]                store_set,
  output reg  [2:0]                store_way,
  output reg  [7:0]                store_be,
  output reg  [63:0]               store_data,
  input  wire [4*PSQ_DEPTH-1:0]    psq_free,

  // FILL ROWS
  input  wire [7:0]                fill_pending,
  input  wire [7:0]                fill_set,
  output wire [7:0]                fill_written,

  // SLOT REQUESTS
  output wire [7:0]                want_read,
  output wire [63:0]               read_set,
  output wire [7:0]                want_write,
  output wire [63:0]               write_set,
  output wire [7:0]                write_fill,
  input  wire [7:0]                read_grant,
  input  wire [7:0]                write_grant,
  output wire                      force_slot      // both load ports low next cycle
);

  localparam SLOT_BITS = $clog2(PSQ_DEPTH);
  localparam ENTRIES = 4 * PSQ_DEPTH;

  reg                  store_ready;
  reg [ENTRIES-1:0]    busy;
  reg [ENTRIES-1:0]    pending;
  reg [ENTRIES-1:0]    entry_sb;
  reg [8*ENTRIES-1:0]  entry_set;
  reg [7:0]            hold_active;
  reg [63:0]           hold_set;
  reg [15:0]           hold_age;
  reg [8*SLOT_BITS-1:0] pointer;
  reg [39:0]           read_count;
  reg [39:0]           write_count;

  wire                 accept;
  wire [1:0]           part;
  wire [ENTRIES-1:0]   alloc;
  wire [ENTRIES-1:0]   written;
  wire [ENTRIES-1:0]   busy_next;
  wire [3:0]           has_free;
  wire [3:0]           take;
  wire [3:0]           full_now;
  wire [3:0]           full_taken;
  wire [4*SLOT_BITS-1:0] free_index;
  wire [SLOT_BITS-1:0] alloc_index;
  wire [8*SLOT_BITS-1:0] pick;
  wire [7:0]           store_waiting;
  reg  [8*SLOT_BITS-1:0] chosen;
  reg  [7:0]           chosen_live;
  wire [7:0]           store_ready_bank;
  wire [39:0]          read_next;
  wire [39:0]          write_next;
  wire [7:0]           read_waiting;

  // lowest set bit of a vector
  function [SLOT_BITS-1:0] lowest;
    input [PSQ_DEPTH-1:0] vector;
    integer i;
    begin
      lowest = {SLOT_BITS{1'b0}};
      for (i = PSQ_DEPTH - 1; i >= 0; i = i - 1) begin
        if (vector[i]) begin
          lowest = i[SLOT_BITS-1:0];
        end
      end
    end
  endfunction

  // first set bit at or after a start index, wrapping
  function [SLOT_BITS-1:0] rotate_pick;
    input [PSQ_DEPTH-1:0] vector;
    input [SLOT_BITS-1:0] start;
    reg   [2*PSQ_DEPTH-1:0] doubled;
    reg   [2*PSQ_DEPTH-1:0] shifted;
    integer i;
    begin
      doubled = {vector, vector};
      shifted = doubled >> start;
      rotate_pick = start;
      for (i = PSQ_DEPTH - 1; i >= 0; i = i - 1) begin
        if (shifted[i]) begin
          rotate_pick = start + i[SLOT_BITS-1:0];
        end
      end
    end
  endfunction

  // STORE ACCEPTANCE
  assign st_req_ready = store_ready & ready_enable;
  assign accept = st_req_valid & st_req_ready;
  assign part = st_req_addr[4:3];

  genvar p;
  genvar e;
  genvar k;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_part
      assign free_index[p*SLOT_BITS +: SLOT_BITS] = lowest(~busy[p*PSQ_DEPTH +: PSQ_DEPTH]);

      // Whether the queue fills is worked out both ways ahead, so that the late store_drop and
      // address only select the answer at the end of the path to store_ready.
      assign take[p] = accept & ~store_drop & (part == p);
      assign full_now[p] = &(busy[p*PSQ_DEPTH +: PSQ_DEPTH] & ~psq_free[p*PSQ_DEPTH +: PSQ_DEPTH]);
      assign full_taken[p] = &((busy[p*PSQ_DEPTH +: PSQ_DEPTH] & ~psq_free[p*PSQ_DEPTH +: PSQ_DEPTH])
                               | ({{(PSQ_DEPTH-1){1'b0}}, 1'b1} << free_index[p*SLOT_BITS +: SLOT_BITS]));
      assign has_free[p] = take[p] ? ~full_taken[p] : ~full_now[p];
      for (e = 0; e < PSQ_DEPTH; e = e + 1) begin : g_entry
        assign alloc[p*PSQ_DEPTH+e] = accept & ~store_drop & (part == p) & (alloc_index == e);
        assign written[p*PSQ_DEPTH+e] = pending[p*PSQ_DEPTH+e]
                                        & write_grant[p + 4*entry_sb[p*PSQ_DEPTH+e]]
                                        & (entry_set[8*(p*PSQ_DEPTH+e) +: 8] == hold_set[8*(p + 4*entry_sb[p*PSQ_DEPTH+e]) +: 8]);
      end
    end
  endgenerate

  assign alloc_index = free_index[part*SLOT_BITS +: SLOT_BITS];
  assign busy_next = (busy & ~psq_free) | alloc;

  always @(posedge clk) begin
    if (!rst_n) begin
      store_ready <= 1'b0;
      busy <= {ENTRIES{1'b0}};
      pending <= {ENTRIES{1'b0}};
      store_valid <= 4'd0;
    end else begin
      store_ready <= run & (&has_free);
      busy <= busy_next;
      pending <= (pending & ~psq_free & ~written) | alloc;
      store_valid <= {4{accept & ~store_drop}} & (4'd1 << part);
    end
  end

  integer n;
  always @(posedge clk) begin
    for (n = 0; n < ENTRIES; n = n + 1) begin
      if (alloc[n]) begin
        entry_sb[n] <= st_req_addr[5];
        entry_set[8*n +: 8] <= st_req_addr[13:6];
      end
    end
    if (accept) begin
      store_slot <= alloc_index;
      store_sb <= st_req_addr[5];
      store_set <= st_req_addr[13:6];
      store_way <= st_req_way;
      store_be <= st_req_be;
      store_data <= st_req_data;
    end
  end

  // SUB-BANK REQUESTS
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_bank
      localparam [0:0] HALF = (k >= 4);
      wire [PSQ_DEPTH-1:0] candidates;
      for (e = 0; e < PSQ_DEPTH; e = e + 1) begin : g_candidate
        assign candidates[e] = pending[(k % 4)*PSQ_DEPTH+e] & (entry_sb[(k % 4)*PSQ_DEPTH+e] == HALF);
      end
      assign store_waiting[k] = |candidates;
      assign pick[k*SLOT_BITS +: SLOT_BITS] = rotate_pick(candidates, pointer[k*SLOT_BITS +: SLOT_BITS]);

      // The store to read next is picked a cycle ahead, and taken only if it still waits.
      assign store_ready_bank[k] = chosen_live[k] & candidates[chosen[k*SLOT_BITS +: SLOT_BITS]];
      assign want_read[k] = ~hold_active[k] & (store_ready_bank[k] | fill_pending[k]);
      assign read_set[8*k +: 8] = fill_pending[k] ? fill_set
                                : entry_set[8*((k % 4)*PSQ_DEPTH + chosen[k*SLOT_BITS +: SLOT_BITS]) +: 8];
      assign want_write[k] = hold_active[k] & (hold_age[2*k +: 2] == 2'd3);
      assign write_set[8*k +: 8] = hold_set[8*k +: 8];
      assign write_fill[k] = fill_pending[k] & (fill_set == hold_set[8*k +: 8]);

      // WAIT COUNTS
      // A read counts only while no row is held, and the count is kept across the rows held for other
      // operations until no read waits, so that a read queued behind another never starts again from zero.
      assign read_waiting[k] = store_waiting[k] | fill_pending[k];
      assign read_next[5*k +: 5] = ~read_waiting[k] ? 5'd0
                                 : (want_read[k] & ~read_grant[k] & ~read_count[5*k+4]) ? read_count[5*k +: 5] + 5'd1
                                 : read_count[5*k +: 5];
      assign write_next[5*k +: 5] = ~(want_write[k] & ~write_grant[k]) ? 5'd0
                                  : write_count[5*k+4] ? write_count[5*k +: 5]
                                  : write_count[5*k +: 5] + 5'd1;
    end
  endgenerate

  assign fill_written = write_grant & write_fill;

  // A write needs three slots after its read, so the write-hold base has been loaded.
  integer j;
  integer g;
  always @(posedge clk) begin
    if (!rst_n) begin
      hold_active <= 8'd0;
      hold_age <= 16'd0;
      pointer <= {8*SLOT_BITS{1'b0}};
      chosen <= {8*SLOT_BITS{1'b0}};
      chosen_live <= 8'd0;
      read_count <= 40'd0;
      write_count <= 40'd0;
    end else begin
      read_count <= read_next;
      write_count <= write_next;
      chosen <= pick;
      chosen_live <= store_waiting;
      for (j = 0; j < 8; j = j + 1) begin
        if (read_grant[j]) begin
          hold_active[j] <= 1'b1;
          hold_age[2*j +: 2] <= 2'd1;
          if (!fill_pending[j]) begin
            pointer[j*SLOT_BITS +: SLOT_BITS] <= chosen[j*SLOT_BITS +: SLOT_BITS] + 1'b1;
          end
        end else if (write_grant[j]) begin
          hold_active[j] <= 1'b0;
        end else if (hold_age[2*j +: 2] != 2'd3) begin
          hold_age[2*j +: 2] <= hold_age[2*j +: 2] + 2'd1;
        end
      end
    end
  end

  always @(posedge clk) begin
    for (g = 0; g < 8; g = g + 1) begin
      if (read_grant[g]) begin
        hold_set[8*g +: 8] <= read_set[8*g +: 8];
      end
    end
  end

  // FORCED SLOT
  wire [7:0] overdue;

  generate
    for (k = 0; k < 8; k = k + 1) begin : g_force
      assign overdue[k] = (want_read[k] & ~read_grant[k] & read_next[5*k+4])
                        | (want_write[k] & ~write_grant[k] & write_next[5*k+4]);
    end
  endgenerate

  assign force_slot = |overdue;

endmodule
