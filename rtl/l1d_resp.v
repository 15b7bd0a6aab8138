// Load response pipeline and response register of one load port.
module l1d_resp (
  input  wire         clk,
  input  wire         rst_n,

  // LOOKUP RESULT, REGISTERED AT THE END OF CYCLE 2
  input  wire         lookup_load,
  input  wire         lookup_hit,
  input  wire [2:0]   lookup_way,

  // PARTITION OUTPUTS IN CYCLE 5
  input  wire [3:0]   part_valid,
  input  wire [255:0] part_data,
  input  wire [3:0]   part_corrected,
  input  wire [3:0]   part_uncorrectable,

  // RESPONSE
  output reg          rsp_valid,
  output reg  [63:0]  rsp_data,
  output reg          rsp_hit,
  output reg  [2:0]   rsp_way,
  output reg          rsp_corrected,
  output reg          rsp_uncorrectable
);

  reg        stage3_load;
  reg        stage3_hit;
  reg  [2:0] stage3_way;
  reg        stage4_load;
  reg        stage4_hit;
  reg  [2:0] stage4_way;

  wire [63:0] data;
  wire        corrected;
  wire        uncorrectable;

  // PIPELINE
  always @(posedge clk) begin
    if (!rst_n) begin
      stage3_load <= 1'b0;
      stage4_load <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      stage3_load <= lookup_load;
      stage4_load <= stage3_load;
      rsp_valid <= stage4_load;
    end
  end

  always @(posedge clk) begin
    stage3_hit <= lookup_hit;
    stage3_way <= lookup_way;
    stage4_hit <= stage3_hit;
    stage4_way <= stage3_way;
  end

  // PARTITION SELECT
  assign data = ({64{part_valid[0]}} & part_data[63:0])
              | ({64{part_valid[1]}} & part_data[127:64])
              | ({64{part_valid[2]}} & part_data[191:128])
              | ({64{part_valid[3]}} & part_data[255:192]);
  assign corrected = |(part_valid & part_corrected);
  assign uncorrectable = |(part_valid & part_uncorrectable);

  // RESPONSE REGISTER
  always @(posedge clk) begin
    if (!rst_n) begin
      rsp_hit <= 1'b0;
      rsp_way <= 3'd0;
      rsp_data <= 64'd0;
      rsp_corrected <= 1'b0;
      rsp_uncorrectable <= 1'b0;
    end else begin
      rsp_hit <= stage4_load & stage4_hit;
      rsp_way <= (stage4_load & stage4_hit) ? stage4_way : 3'd0;
      rsp_data <= (stage4_load & stage4_hit) ? data : 64'd0;
      rsp_corrected <= stage4_load & stage4_hit & corrected;
      rsp_uncorrectable <= stage4_load & stage4_hit & uncorrectable;
    end
  end

endmodule
