// Line fill buffer, victim choice and the fill sequence up to the tag write.
module l1d_fill #(
  parameter WAYS = 8
) (
  input  wire            clk,
  input  wire            rst_n,
  input  wire            scan_en,
  input  wire            run,
  input  wire            ready_enable,
  input  wire            hold_ports,

  // FILL PORT
  input  wire            fill_valid,
  output wire            fill_ready,
  input  wire [39:0]     fill_line,
  input  wire            fill_beat,
  input  wire [255:0]    fill_data,
  output reg             fill_done_valid,
  output reg             fill_done_cancelled,

  // LINE STATE
  output reg             active,
  output reg  [39:0]     line,
  output wire [7:0]      choose_set,
  output wire [39:0]     match_line,
  output wire [511:0]    line_data,
  output reg  [2:0]      victim_way,

  // VICTIM CHOICE
  input  wire [WAYS-1:0] valid_row,
  input  wire [WAYS-1:0] plru_row,
  input  wire [WAYS-1:0] fenced_ways,
  output wire            victim_valid,
  output wire [WAYS-1:0] victim_onehot,

  // KILL STATUS OF THE VICTIM
  input  wire            kill_queued,
  input  wire            kill_pending,

  // ROW WRITES
  output wire [7:0]      row_pending,
  input  wire [7:0]      row_written,

  // TAG WRITE
  input  wire            slot_lookup,
  input  wire            inval_match,
  output wire            tag_hold,        // both load ports low next cycle
  output reg             tag_pending,
  output reg             tag_write,
  output wire [33:0]     tag_word0,
  output wire [33:0]     tag_word1,
  output wire            set_valid,

  // TAG ERROR INJECTION
  input  wire            inj_tag_armed,
  input  wire            inj_tag_copy,
  input  wire [33:0]     inj_tag_mask,
  output wire            inj_tag_used
);

  reg        ready;
  reg  [1:0] have;
  reg        choose;
  reg        chosen;
  reg  [7:0] need;
  reg        cancel;
  reg        taken;
  reg        line_parity;
  reg [33:0] tag_flip0;
  reg [33:0] tag_flip1;
  reg        taken_beat;
  reg [39:0] taken_line;
  reg [255:0] taken_data;
  wire       taken_clk;

  wire       accept;
  wire [1:0] have_next;
  wire       active_next;
  wire [WAYS-1:0] invalid;
  wire [WAYS-1:0] first_invalid;
  wire [WAYS-1:0] plru_free;
  wire [WAYS-1:0] first_plru;
  wire [WAYS-1:0] first_open;
  wire            any_invalid;
  wire            any_plru;
  wire       tag_start;
  wire       tag_fire;
  wire       cancel_final;
  wire [33:0] tag_word;

  // FILL PORT
  assign fill_ready = ready & ready_enable;
  assign accept = fill_valid & fill_ready;
  // Each beat's bit is an AND with accept, so an unknown fill_beat under a low fill_valid stays out of ready.
  assign have_next = tag_write ? 2'b00 : (have | {accept & fill_beat, accept & ~fill_beat});
  assign active_next = tag_write ? 1'b0 : (active | accept);

  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      have <= 2'b00;
      active <= 1'b0;
    end else begin
      ready <= run & ~hold_ports & ~(active_next & (&have_next));
      have <= have_next;
      active <= active_next;
    end
  end

  // PORT REGISTERS
  // The line and data go straight into registers beside the pins, and every decision reads the
  // registered copy, because the fill budget leaves no room for logic or a long wire.
  always @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= accept;
    end
  end

  always @(posedge clk) begin
    taken_line <= fill_line;
    taken_beat <= fill_beat;
  end

  l1d_clock_gate u_taken_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (taken_clk)
  );

  always @(posedge taken_clk) begin
    taken_data <= fill_data;
  end

  // LINE ADDRESS
  // The victim is chosen in the cycle after beat 0 from the port register, and the line is held from the
  // next cycle on. Only an invalidate's compare needs the line in the cycle of the choice.
  always @(posedge clk) begin
    if (choose) begin
      line <= taken_line;
      line_parity <= ^taken_line[39:8];
    end
  end

  assign choose_set = taken_line[7:0];
  assign match_line = choose ? taken_line : line;

  // LINE BUFFER
  // One register per doubleword, so that each lies beside the partition that writes it.
  genvar d;
  generate
    for (d = 0; d < 8; d = d + 1) begin : g_word
      localparam [0:0] BEAT = (d >= 4);
      wire        word_clk;
      reg  [63:0] word;

      l1d_clock_gate u_gate (
        .clk         (clk),
        .enable      (taken & (taken_beat == BEAT)),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always @(posedge word_clk) begin
        word <= taken_data[64*(d%4) +: 64];
      end

      assign line_data[64*d +: 64] = word;
    end
  endgenerate

  // VICTIM CHOICE
  // The victim is chosen in the cycle after the first beat from the open ways: the first invalid way,
  // else the first way whose PLRU bit is clear, else the first open way. The last case needs every open
  // way's PLRU bit set, which only a fenced way's clear bit allows.
  // The rows come late from their multiplexers and the fence is early, so the three choices are formed
  // side by side and one level selects among them.
  function [WAYS-1:0] lowest;
    input [WAYS-1:0] ways;
    integer j;
    reg below;
    begin
      below = 1'b0;
      for (j = 0; j < WAYS; j = j + 1) begin
        lowest[j] = ways[j] & ~below;
        below = below | ways[j];
      end
    end
  endfunction

  assign invalid = ~(valid_row | fenced_ways);
  assign plru_free = ~(plru_row | fenced_ways);
  assign first_invalid = lowest(invalid);
  assign first_plru = lowest(plru_free);
  assign first_open = lowest(~fenced_ways);
  assign any_invalid = |invalid;
  assign any_plru = |plru_free;
  assign victim_valid = choose;
  assign victim_onehot = first_invalid
                       | (first_plru & {WAYS{~any_invalid}})
                       | (first_open & {WAYS{~any_invalid & ~any_plru}});

  integer i;
  always @(posedge clk) begin
    if (choose) begin
      for (i = 0; i < WAYS; i = i + 1) begin
        if (victim_onehot[i]) begin
          victim_way <= i[2:0];
        end
      end
    end
  end

  // ROW WRITES
  // A row may be written only once the victim's kill has gone to the partitions.
  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_row
      assign row_pending[k] = chosen & ~kill_queued & need[k] & have[k / 4];
    end
  endgenerate

  // TAG WRITE
  // The tag is written in a cycle whose slot before it has no lookup, after every row and the victim's notice.
  assign tag_start = active & chosen & (need == 8'd0) & ~kill_pending & ~tag_pending & ~tag_write;
  assign tag_fire = tag_pending & ~slot_lookup;
  assign tag_hold = (tag_pending & ~tag_fire) | tag_start;
  assign cancel_final = cancel | inval_match;
  assign tag_word = {line_parity ^ ~cancel, ~cancel, line[39:8]};
  assign inj_tag_used = tag_fire & inj_tag_armed;
  assign set_valid = tag_write & ~cancel;

  always @(posedge clk) begin
    if (!rst_n) begin
      choose <= 1'b0;
      chosen <= 1'b0;
      need <= 8'd0;
      cancel <= 1'b0;
      tag_pending <= 1'b0;
      tag_write <= 1'b0;
      fill_done_valid <= 1'b0;
      fill_done_cancelled <= 1'b0;
    end else begin
      choose <= accept & ~active;
      if (accept && !active) begin
        need <= 8'hFF;
        cancel <= 1'b0;
      end else begin
        need <= need & ~row_written;
        cancel <= cancel | (active & inval_match);
      end
      if (choose) begin
        chosen <= 1'b1;
      end else if (tag_write) begin
        chosen <= 1'b0;
      end
      tag_pending <= tag_hold;
      tag_write <= tag_fire;
      fill_done_valid <= tag_fire;
      fill_done_cancelled <= tag_fire & cancel_final;
    end
  end

  // The word is built in the write cycle from registers, where cancel already holds the last compare.
  always @(posedge clk) begin
    if (tag_fire) begin
      tag_flip0 <= (inj_tag_armed & ~inj_tag_copy) ? inj_tag_mask : 34'd0;
      tag_flip1 <= (inj_tag_armed & inj_tag_copy) ? inj_tag_mask : 34'd0;
    end
  end

  assign tag_word0 = tag_word ^ tag_flip0;
  assign tag_word1 = tag_word ^ tag_flip1;

endmodule
