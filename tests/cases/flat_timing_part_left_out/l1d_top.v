// A top that instantiates three of the four partitions.
module l1d_top (
    clk
);
    input clk;

    l1d_part u_part0 (.clk(clk));
    l1d_part u_part1 (.clk(clk));
    l1d_part u_part2 (.clk(clk));
endmodule
