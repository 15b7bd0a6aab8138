// Core-clock side of the register block: access handshake, register file and injection state.
module l1d_regs_core #(
  parameter WAYS = 8
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        request,
  input  wire        request_open,
  input  wire [5:0]  request_address,
  input  wire        request_write,
  input  wire [31:0] request_wdata,
  output reg         acknowledge,
  output reg  [31:0] response_data,
  input  wire [31:0] corrected_count,
  input  wire [31:0] uncorrectable_count,
  input  wire [31:0] tag_count,
  input  wire [3:0]  log_status,
  input  wire [31:0] log_where,
  output reg         clear_corrected,
  output reg         clear_uncorrectable,
  output reg         clear_tag,
  output reg         clear_log,
  output wire        inj_data_armed,
  output wire [2:0]  inj_way,
  output wire [71:0] inj_mask,
  input  wire        inj_data_used,
  output wire        inj_tag_armed,
  output wire        inj_tag_copy,
  output wire [33:0] inj_tag_mask,
  input  wire        inj_tag_used,
  output wire [WAYS-1:0] fenced_ways
);

  // Register offsets (word addresses)
  localparam [5:0] ADDRESS_ID = 6'h00;
  localparam [5:0] ADDRESS_CE_COUNT = 6'h01;
  localparam [5:0] ADDRESS_UE_COUNT = 6'h02;
  localparam [5:0] ADDRESS_TAG_COUNT = 6'h03;
  localparam [5:0] ADDRESS_LOG_STATUS = 6'h04;
  localparam [5:0] ADDRESS_LOG_WHERE = 6'h05;
  localparam [5:0] ADDRESS_INJ_CTRL = 6'h06;
  localparam [5:0] ADDRESS_INJ_MASK_LO = 6'h07;
  localparam [5:0] ADDRESS_INJ_MASK_HI = 6'h08;
  localparam [5:0] ADDRESS_WAY_FENCE = 6'h09;
  localparam [7:0] REVISION = 8'd1;

  reg         access;               // captured request is carried out in this cycle
  reg  [5:0]  command_address;
  reg         command_write;
  reg  [31:0] command_wdata;
  reg         arm_data;
  reg         arm_tag;
  reg         tag_copy;
  reg  [2:0]  way;
  reg  [7:0]  check_mask;
  reg  [31:0] mask_low;
  reg  [31:0] mask_high;
  reg  [WAYS-1:0] way_fence;
  reg  [31:0] read_value;
  wire        capture;
  wire        write_access;

  // HANDSHAKE
  // A request seen high is captured once, carried out in the next cycle and
  // acknowledged, and the acknowledge falls after the request has fallen.
  // rst_n stops new accesses but leaves a raised acknowledge to the normal
  // return to idle, so the AHB side always gets the answer it was given.
  // request_open is low while the AHB side's request can't be trusted.
  assign capture = rst_n & request & request_open & ~acknowledge & ~access;

  always @(posedge clk) begin
    if (!rst_n) begin
      access <= 1'b0;
    end else begin
      access <= capture;
    end
  end

  always @(posedge clk) begin
    if (rst_n & access) begin
      acknowledge <= 1'b1;
    end else if (~request) begin
      acknowledge <= 1'b0;
    end
  end

  // The request fields are steady while the synchronized request is high.
  always @(posedge clk) begin
    if (!rst_n) begin
      command_address <= 6'd0;
      command_write <= 1'b0;
      command_wdata <= 32'd0;
    end else if (capture) begin
      command_address <= request_address;
      command_write <= request_write;
      command_wdata <= request_wdata;
    end
  end

  // READ
  always @(*) begin
    case (command_address)
      ADDRESS_ID: read_value = {16'h11D0, REVISION, WAYS[7:0]};
      ADDRESS_CE_COUNT: read_value = corrected_count;
      ADDRESS_UE_COUNT: read_value = uncorrectable_count;
      ADDRESS_TAG_COUNT: read_value = tag_count;
      ADDRESS_LOG_STATUS: read_value = {28'd0, log_status};
      ADDRESS_LOG_WHERE: read_value = log_where;
      ADDRESS_INJ_CTRL: read_value = {8'd0, check_mask, 9'd0, way, 1'b0, tag_copy, arm_tag, arm_data};
      ADDRESS_INJ_MASK_LO: read_value = mask_low;
      ADDRESS_INJ_MASK_HI: read_value = mask_high;
      ADDRESS_WAY_FENCE: read_value = {{32-WAYS{1'b0}}, way_fence};
      default: read_value = 32'd0;
    endcase
  end

  // The response is left out of rst_n because the AHB side may be sampling it
  // when the reset arrives.
  always @(posedge clk) begin
    if (access) begin
      response_data <= read_value;
    end
  end

  // WRITE
  assign write_access = access & command_write;

  always @(posedge clk) begin
    if (!rst_n) begin
      clear_corrected <= 1'b0;
      clear_uncorrectable <= 1'b0;
      clear_tag <= 1'b0;
      clear_log <= 1'b0;
    end else begin
      clear_corrected <= write_access & (command_address == ADDRESS_CE_COUNT);
      clear_uncorrectable <= write_access & (command_address == ADDRESS_UE_COUNT);
      clear_tag <= write_access & (command_address == ADDRESS_TAG_COUNT);
      clear_log <= write_access & (command_address == ADDRESS_LOG_STATUS) & command_wdata[0];
    end
  end

  // INJECTION
  // A write that arms again in the cycle of a use wins over the use.
  always @(posedge clk) begin
    if (!rst_n) begin
      arm_data <= 1'b0;
      arm_tag <= 1'b0;
      tag_copy <= 1'b0;
      way <= 3'd0;
      check_mask <= 8'd0;
      mask_low <= 32'd0;
      mask_high <= 32'd0;
    end else begin
      if (write_access & (command_address == ADDRESS_INJ_CTRL)) begin
        arm_data <= command_wdata[0];
        arm_tag <= command_wdata[1];
        tag_copy <= command_wdata[2];
        way <= command_wdata[6:4];
        check_mask <= command_wdata[23:16];
      end else begin
        if (inj_data_used) begin
          arm_data <= 1'b0;
        end
        if (inj_tag_used) begin
          arm_tag <= 1'b0;
        end
      end
      if (write_access & (command_address == ADDRESS_INJ_MASK_LO)) begin
        mask_low <= command_wdata;
      end
      if (write_access & (command_address == ADDRESS_INJ_MASK_HI)) begin
        mask_high <= command_wdata;
      end
    end
  end

  // WAY FENCE
  always @(posedge clk) begin
    if (!rst_n) begin
      way_fence <= {WAYS{1'b0}};
    end else if (write_access & (command_address == ADDRESS_WAY_FENCE)) begin
      way_fence <= command_wdata[WAYS-1:0];
    end
  end

  // A fill must always find a way, so a fence on every way counts as none.
  assign fenced_ways = (&way_fence) ? {WAYS{1'b0}} : way_fence;

  assign inj_data_armed = arm_data;
  assign inj_way = way;
  assign inj_mask = {check_mask, mask_high, mask_low};
  assign inj_tag_armed = arm_tag;
  assign inj_tag_copy = tag_copy;
  assign inj_tag_mask = {mask_high[1:0], mask_low};

endmodule
