// One-deep buffer for cross-invalidates waiting for an idle tag slot.
module l1d_inval (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        run,
  input  wire        ready_enable,
  input  wire        hold_ports,
  input  wire        kill_blocked,

  // INVALIDATE PORT
  input  wire        inv_valid,
  output wire        inv_ready,
  input  wire [39:0] inv_line,

  // SLOT
  input  wire        grant,
  output reg         pending,
  output wire [39:0] line,
  output wire        hold_ld1,     // port 1 low next cycle
  output wire        hold_loads    // both ports low next cycle
);

  reg  ready;
  wire accept;
  wire pending_next;
  reg  [2:0] waited;
  wire       late;
  reg        taken;
  reg [39:0] taken_line;
  reg [39:0] held_line;

  assign inv_ready = ready & ready_enable;
  assign accept = inv_valid & inv_ready;
  assign pending_next = (pending & ~grant) | accept;

  // An invalidate that found no idle pipe takes port 1's slot in the next cycle.
  assign hold_ld1 = pending & ~grant;

  // Once the kill queue lets lookups go again, a waiting invalidate takes the first slot ahead of new loads.
  // From A + 5 on, an invalidate that finds no slot holds both ports, so that no load is accepted in its
  // slot from A + 6 on: such a load would compare in the invalidate's compare cycle and see the line.
  assign late = waited[2];
  assign hold_loads = pending & (kill_blocked | (late & ~grant));

  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      pending <= 1'b0;
    end else begin
      ready <= run & ~hold_ports & ~pending_next;
      pending <= pending_next;
    end
  end

  // WAIT COUNT
  // Cycles spent pending without a slot, from A + 1 on, up to four.
  always @(posedge clk) begin
    if (!rst_n || !pending) begin
      waited <= 3'd0;
    end else if (!grant && !late) begin
      waited <= waited + 3'd1;
    end
  end

  // PORT REGISTER
  // The line is registered beside the pins and held from there, so no decision sits behind the port.
  always @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= accept;
    end
  end

  always @(posedge clk) begin
    taken_line <= inv_line;
    if (taken) begin
      held_line <= taken_line;
    end
  end

  assign line = taken ? taken_line : held_line;

endmodule
