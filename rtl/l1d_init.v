// Post-reset sequencer that writes zeros into every data row and clears the flop state.
module l1d_init (
  input  wire       clk,
  input  wire       rst_n,
  output reg        init_active,
  output reg  [7:0] init_set,
  output reg        init_done
);

  reg [1:0] start_delay;

  // Two idle cycles first, because the partitions register their reset once more.
  always @(posedge clk) begin
    if (!rst_n) begin
      start_delay <= 2'd0;
      init_active <= 1'b0;
      init_set <= 8'd0;
      init_done <= 1'b0;
    end else if (!init_active && !init_done) begin
      start_delay <= start_delay + 2'd1;
      if (start_delay == 2'd1) begin
        init_active <= 1'b1;
      end
    end else if (init_active) begin
      init_set <= init_set + 8'd1;
      if (init_set == 8'hFF) begin
        init_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

endmodule
