// Pseudo-LRU state of every set, one bit per way, held in flops.
module l1d_plru #(
  parameter WAYS = 8
) (
  input  wire            clk,
  input  wire            scan_en,

  // ROW READS IN THE COMPARE CYCLE
  input  wire [7:0]      read0_set,
  input  wire [7:0]      read1_set,

  // LOAD HITS FROM THE HIT REGISTERS
  input  wire            hit0_valid,
  input  wire [7:0]      hit0_set,
  input  wire [WAYS-1:0] hit0_way,
  input  wire            hit1_valid,
  input  wire [7:0]      hit1_set,
  input  wire [WAYS-1:0] hit1_way,

  // VICTIM USE AND INITIALIZATION
  input  wire            use_valid,
  input  wire [7:0]      use_set,
  input  wire [WAYS-1:0] use_way,
  input  wire [WAYS-1:0] use_fenced,
  output wire [WAYS-1:0] use_row,
  input  wire            init_active,
  input  wire [7:0]      init_set
);

  localparam UPDATE = WAYS + 9;   // valid, set and row of one update

  wire [256*WAYS-1:0] rows;
  reg  [WAYS-1:0]     read0_row;
  reg  [WAYS-1:0]     read1_row;
  reg                 victim_valid;
  reg  [7:0]          victim_set;
  reg  [WAYS-1:0]     victim_way;
  reg  [WAYS-1:0]     victim_row;
  reg                 last0_valid;
  reg  [7:0]          last0_set;
  reg  [WAYS-1:0]     last0_row;
  reg                 last1_valid;
  reg  [7:0]          last1_set;
  reg  [WAYS-1:0]     last1_row;
  reg                 last_use_valid;
  reg  [7:0]          last_use_set;
  reg  [WAYS-1:0]     last_use_row;
  reg                 prior0_valid;
  reg  [7:0]          prior0_set;
  reg  [WAYS-1:0]     prior0_row;
  reg                 prior1_valid;
  reg  [7:0]          prior1_set;
  reg  [WAYS-1:0]     prior1_row;
  reg                 prior_use_valid;
  reg  [7:0]          prior_use_set;
  reg  [WAYS-1:0]     prior_use_row;
  wire                use_write;
  wire [7:0]          use_write_set;
  wire [WAYS-1:0]     fresh0;
  wire [WAYS-1:0]     fresh1;
  wire [WAYS-1:0]     fresh_use;
  wire [WAYS-1:0]     row0;
  wire [WAYS-1:0]     row1;
  wire [WAYS-1:0]     next0;
  wire [WAYS-1:0]     next1;
  wire [WAYS-1:0]     next_use;
  wire [3*UPDATE-1:0] writing;
  wire [3*UPDATE-1:0] written;

  // Set the way's bit, and when every bit is then set keep only that way's.
  function [WAYS-1:0] touch;
    input [WAYS-1:0] state;
    input [WAYS-1:0] way;
    reg   [WAYS-1:0] merged;
    begin
      merged = state | way;
      touch = (&merged) ? way : merged;
    end
  endfunction

  // A row with the newest of three updates of its set applied, the first in the list taking precedence.
  function [WAYS-1:0] newest;
    input [7:0]          set;
    input [WAYS-1:0]     row;
    input [3*UPDATE-1:0] updates;
    integer u;
    begin
      newest = row;
      for (u = 2; u >= 0; u = u - 1) begin
        if (updates[UPDATE*u+WAYS+8] && updates[UPDATE*u+WAYS +: 8] == set) begin
          newest = updates[UPDATE*u +: WAYS];
        end
      end
    end
  endfunction

  // READ A CYCLE EARLY, WRITE A CYCLE LATE
  // Rows are read into registers a cycle before their update is computed and written from registers a
  // cycle after, so neither the 256 to 1 multiplexer nor the fan-out to 256 rows is on the update path.
  // A victim is chosen from the state before the hits of its cycle and applied in the next cycle ahead of
  // that cycle's hits, which gives the same state as the order port 0, port 1, victim.
  // The fenced ways are taken into the victim's register as used, so that a fenced way's clear bit
  // cannot keep a row from resetting. The update logic, which is on the worst path, stays as it was.
  assign writing = {last_use_valid, last_use_set, last_use_row,
                    last0_valid, last0_set, last0_row,
                    last1_valid, last1_set, last1_row};
  assign written = {prior_use_valid, prior_use_set, prior_use_row,
                    prior0_valid, prior0_set, prior0_row,
                    prior1_valid, prior1_set, prior1_row};
  assign use_row = newest(use_set, rows[WAYS*use_set +: WAYS], writing);

  always @(posedge clk) begin
    read0_row <= rows[WAYS*read0_set +: WAYS];
    read1_row <= rows[WAYS*read1_set +: WAYS];
    victim_valid <= use_valid;
    victim_set <= use_set;
    victim_way <= use_way | use_fenced;
    victim_row <= use_row;
  end

  // UPDATES IN ORDER: VICTIM, PORT 0, PORT 1
  // A row read in the cycle before misses the updates written in that cycle and in this one.
  assign fresh_use = newest(victim_set, newest(victim_set, victim_row, written), writing);
  assign fresh0 = newest(hit0_set, newest(hit0_set, read0_row, written), writing);
  assign fresh1 = newest(hit1_set, newest(hit1_set, read1_row, written), writing);
  assign next_use = init_active ? {WAYS{1'b0}} : touch(fresh_use, victim_way);
  assign row0 = (victim_valid & (victim_set == hit0_set)) ? next_use : fresh0;
  assign next0 = touch(row0, hit0_way);
  assign row1 = (hit0_valid & (hit0_set == hit1_set)) ? next0
              : (victim_valid & (victim_set == hit1_set)) ? next_use
              : fresh1;
  assign next1 = touch(row1, hit1_way);
  assign use_write = victim_valid | init_active;
  assign use_write_set = init_active ? init_set : victim_set;

  always @(posedge clk) begin
    last0_valid <= hit0_valid;
    last0_set <= hit0_set;
    last0_row <= next0;
    last1_valid <= hit1_valid;
    last1_set <= hit1_set;
    last1_row <= next1;
    last_use_valid <= use_write;
    last_use_set <= use_write_set;
    last_use_row <= next_use;
    prior0_valid <= last0_valid;
    prior0_set <= last0_set;
    prior0_row <= last0_row;
    prior1_valid <= last1_valid;
    prior1_set <= last1_set;
    prior1_row <= last1_row;
    prior_use_valid <= last_use_valid;
    prior_use_set <= last_use_set;
    prior_use_row <= last_use_row;
  end

  // ROWS
  genvar s;
  generate
    for (s = 0; s < 256; s = s + 1) begin : g_row
      wire            take0;
      wire            take1;
      wire            take_use;
      wire            row_clk;
      reg  [WAYS-1:0] row;

      assign take0 = last0_valid & (last0_set == s);
      assign take1 = last1_valid & (last1_set == s);
      assign take_use = last_use_valid & (last_use_set == s);

      l1d_clock_gate u_gate (
        .clk         (clk),
        .enable      (take0 | take1 | take_use),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always @(posedge row_clk) begin
        row <= take1 ? last1_row : take0 ? last0_row : last_use_row;
      end

      assign rows[WAYS*s +: WAYS] = row;
    end
  endgenerate

endmodule
