// Error counters and first-error log of the data and tag arrays.
module l1d_regs_log #(
  parameter WAYS = 8
) (
  input  wire              clk,
  input  wire              rst_n,
  input  wire [7:0]        err_valid,
  input  wire [7:0]        err_uncorrectable,
  input  wire [63:0]       err_set,
  input  wire [23:0]       err_way,
  input  wire [63:0]       err_syndrome,
  input  wire [2:0]        tag_err_valid,
  input  wire [23:0]       tag_err_set,
  input  wire [3*WAYS-1:0] tag_err_ways,
  input  wire              clear_corrected,
  input  wire              clear_uncorrectable,
  input  wire              clear_tag,
  input  wire              clear_log,
  output reg  [31:0]       corrected_count,
  output reg  [31:0]       uncorrectable_count,
  output reg  [31:0]       tag_count,
  output wire [3:0]        log_status,
  output reg  [31:0]       log_where
);

  // Event input registers
  reg  [7:0]        data_valid;
  reg  [7:0]        data_uncorrectable;
  reg  [63:0]       data_set;
  reg  [23:0]       data_way;
  reg  [63:0]       data_syndrome;
  reg  [2:0]        tag_valid;
  reg  [23:0]       tag_set;
  reg  [3*WAYS-1:0] tag_ways;

  // Counted and selected events
  reg  [3:0]        corrected_add;
  reg  [3:0]        uncorrectable_add;
  reg  [1:0]        tag_add;
  reg               event_any;
  reg               event_more;
  reg               event_uncorrectable;
  reg               event_tag;
  reg  [31:0]       event_where;

  // Log state
  reg               log_valid;
  reg               log_uncorrectable;
  reg               log_tag;
  reg               log_overflow;

  reg  [3:0]        corrected_sum;
  reg  [3:0]        uncorrectable_sum;
  reg  [1:0]        tag_sum;
  reg  [7:0]        data_pick;
  reg  [2:0]        data_index;
  reg  [1:0]        tag_index;
  reg  [31:0]       where_next;
  wire [4:0]        event_total;
  wire [32:0]       corrected_next;
  wire [32:0]       uncorrectable_next;
  wire [32:0]       tag_next;
  integer           i;

  // INPUT REGISTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 8'd0;
      tag_valid <= 3'd0;
    end else begin
      data_valid <= err_valid;
      tag_valid <= tag_err_valid;
    end
  end

  always @(posedge clk) begin
    data_uncorrectable <= err_uncorrectable;
    data_set <= err_set;
    data_way <= err_way;
    data_syndrome <= err_syndrome;
    tag_set <= tag_err_set;
    tag_ways <= tag_err_ways;
  end

  // COUNT AND SELECT
  // The log keeps an uncorrectable data error first, then a corrected one,
  // each from the lowest sub-bank, then a tag error from the lowest pipe.
  always @(*) begin
    corrected_sum = 4'd0;
    uncorrectable_sum = 4'd0;
    for (i = 0; i < 8; i = i + 1) begin
      corrected_sum = corrected_sum + {3'd0, data_valid[i] & ~data_uncorrectable[i]};
      uncorrectable_sum = uncorrectable_sum + {3'd0, data_valid[i] & data_uncorrectable[i]};
    end
    tag_sum = {1'b0, tag_valid[0]} + {1'b0, tag_valid[1]} + {1'b0, tag_valid[2]};

    data_pick = (|(data_valid & data_uncorrectable)) ? (data_valid & data_uncorrectable) : data_valid;
    data_index = 3'd0;
    for (i = 7; i >= 0; i = i - 1) begin
      if (data_pick[i]) begin
        data_index = i[2:0];
      end
    end
    tag_index = tag_valid[0] ? 2'd0 : tag_valid[1] ? 2'd1 : 2'd2;

    where_next = 32'd0;
    if (|data_valid) begin
      where_next[7:0] = data_set[8*data_index +: 8];
      where_next[10:8] = data_way[3*data_index +: 3];
      where_next[14:12] = data_index;
      where_next[23:16] = data_syndrome[8*data_index +: 8];
    end else begin
      where_next[7:0] = tag_set[8*tag_index +: 8];
      where_next[24 +: WAYS] = tag_ways[WAYS*tag_index +: WAYS];
    end
  end

  assign event_total = {1'b0, corrected_sum} + {1'b0, uncorrectable_sum} + {3'd0, tag_sum};

  always @(posedge clk) begin
    if (!rst_n) begin
      corrected_add <= 4'd0;
      uncorrectable_add <= 4'd0;
      tag_add <= 2'd0;
      event_any <= 1'b0;
      event_more <= 1'b0;
    end else begin
      corrected_add <= corrected_sum;
      uncorrectable_add <= uncorrectable_sum;
      tag_add <= tag_sum;
      event_any <= (event_total != 5'd0);
      event_more <= (event_total > 5'd1);
    end
  end

  always @(posedge clk) begin
    event_uncorrectable <= |(data_valid & data_uncorrectable);
    event_tag <= ~(|data_valid);
    event_where <= where_next;
  end

  // COUNTERS
  // A clear keeps the events that arrive in its own cycle.
  assign corrected_next = {1'b0, corrected_count} + {29'd0, corrected_add};
  assign uncorrectable_next = {1'b0, uncorrectable_count} + {29'd0, uncorrectable_add};
  assign tag_next = {1'b0, tag_count} + {31'd0, tag_add};

  always @(posedge clk) begin
    if (!rst_n) begin
      corrected_count <= 32'd0;
      uncorrectable_count <= 32'd0;
      tag_count <= 32'd0;
    end else begin
      if (clear_corrected) begin
        corrected_count <= {28'd0, corrected_add};
      end else if (corrected_next[32]) begin
        corrected_count <= 32'hFFFF_FFFF;
      end else begin
        corrected_count <= corrected_next[31:0];
      end

      if (clear_uncorrectable) begin
        uncorrectable_count <= {28'd0, uncorrectable_add};
      end else if (uncorrectable_next[32]) begin
        uncorrectable_count <= 32'hFFFF_FFFF;
      end else begin
        uncorrectable_count <= uncorrectable_next[31:0];
      end

      if (clear_tag) begin
        tag_count <= {30'd0, tag_add};
      end else if (tag_next[32]) begin
        tag_count <= 32'hFFFF_FFFF;
      end else begin
        tag_count <= tag_next[31:0];
      end
    end
  end

  // FIRST-ERROR LOG
  // A clear in the cycle of an event logs that event afresh.
  always @(posedge clk) begin
    if (!rst_n) begin
      log_valid <= 1'b0;
      log_uncorrectable <= 1'b0;
      log_tag <= 1'b0;
      log_overflow <= 1'b0;
      log_where <= 32'd0;
    end else if ((clear_log | ~log_valid) & event_any) begin
      log_valid <= 1'b1;
      log_uncorrectable <= event_uncorrectable;
      log_tag <= event_tag;
      log_overflow <= event_more;
      log_where <= event_where;
    end else if (clear_log) begin
      log_valid <= 1'b0;
      log_uncorrectable <= 1'b0;
      log_tag <= 1'b0;
      log_overflow <= 1'b0;
      log_where <= 32'd0;
    end else if (event_any) begin
      log_overflow <= 1'b1;
    end
  end

  assign log_status = {log_overflow, log_tag, log_uncorrectable, log_valid};

endmodule
