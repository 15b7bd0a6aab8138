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
  output wire [511:0]    line_data,
  output reg  [2:0]      victim_way,

  // VICTIM CHOICE
  input  wire [WAYS-1:0] valid_row,
  input  wire [WAYS-1:0] plru_row,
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
  output reg  [33:0]     tag_word0,
  output reg  [33:0]     tag_word1,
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

  wire       accept;
  wire [1:0] have_next;
  wire       active_next;
  wire [WAYS-1:0] invalid;
  wire [WAYS-1:0] first_invalid;
  wire [WAYS-1:0] plru_free;
  wire [WAYS-1:0] first_plru;
  wire       tag_start;
  wire       tag_fire;
  wire       cancel_final;
  wire [32:0] tag_body;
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

  always @(posedge clk) begin
    if (accept && !active) begin
      line <= fill_line;
    end
  end

  // LINE BUFFER
  genvar h;
  generate
    for (h = 0; h < 2; h = h + 1) begin : g_half
      wire         half_clk;
      reg  [255:0] half;

      l1d_clock_gate u_gate (
        .clk         (clk),
        .enable      (accept & (fill_beat == h)),
        .test_enable (scan_en),
        .gated_clk   (half_clk)
      );

      always @(posedge half_clk) begin
        half <= fill_data;
      end

      assign line_data[256*h +: 256] = half;
    end
  endgenerate

  // VICTIM CHOICE
  // The victim is chosen in the cycle after the first beat: the first invalid way, else the PLRU way.
  assign invalid = ~valid_row;
  assign first_invalid = invalid & ~(invalid - 1'b1);
  assign plru_free = ~plru_row;
  assign first_plru = plru_free & ~(plru_free - 1'b1);
  assign victim_valid = choose;
  assign victim_onehot = (|invalid) ? first_invalid : first_plru;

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
  assign tag_body = {~cancel_final, line[39:8]};
  assign tag_word = {^tag_body, tag_body};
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

  always @(posedge clk) begin
    if (tag_fire) begin
      tag_word0 <= tag_word ^ ((inj_tag_armed & ~inj_tag_copy) ? inj_tag_mask : 34'd0);
      tag_word1 <= tag_word ^ ((inj_tag_armed & inj_tag_copy) ? inj_tag_mask : 34'd0);
    end
  end

endmodule
