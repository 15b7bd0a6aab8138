// Load port arbitration and sub-bank slot decision, taken in cycle 0 on the port inputs.
module l1d_arbiter (
  input  wire        clk,
  input  wire        rst_n,

  // LOAD PORTS
  input  wire        ld0_req_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [45:0] ld0_req_addr,      // bits 2:0 are ignored
  // verilator lint_on UNUSEDSIGNAL
  input  wire        ld1_req_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [45:0] ld1_req_addr,
  // verilator lint_on UNUSEDSIGNAL
  output wire        ld0_req_ready,
  output wire        ld1_req_ready,

  // READY CONTROL
  input  wire        ready_enable,   // reset over and no memory BIST
  input  wire        run,
  input  wire        hold_loads,     // both ports low next cycle
  input  wire        hold_ld1,       // port 1 low next cycle for an invalidate

  // INITIALIZATION
  input  wire        init_active,
  input  wire [7:0]  init_set,

  // READ-MODIFY-WRITE REQUESTS
  input  wire [7:0]  want_read,
  input  wire [63:0] read_set,
  input  wire [7:0]  want_write,
  input  wire [63:0] write_set,
  input  wire [7:0]  write_fill,
  output wire [7:0]  read_grant,
  output wire [7:0]  write_grant,

  // DATA ERROR INJECTION
  input  wire        inj_data_armed,
  output wire        inj_data_used,

  // INVALIDATE
  input  wire        inval_pending,
  input  wire        inval_blocked,
  input  wire [39:0] inval_line,
  output wire        inval_grant,

  // TAG PIPE REQUESTS
  output wire        pipe0_valid,
  output wire        pipe0_load,
  output wire [39:0] pipe0_line,
  output wire        pipe1_valid,
  output wire        pipe1_load,
  output wire [39:0] pipe1_line,
  output wire        slot_lookup,

  // SLOT REGISTER
  output reg  [7:0]  slot_valid,
  output reg  [15:0] slot_op,
  output reg  [63:0] slot_set,
  output reg  [15:0] slot_ld,
  output reg  [7:0]  slot_fill,
  output reg  [7:0]  slot_inject,
  output reg  [1:0]  slot_carried
);

  localparam OP_LOAD = 2'd0;
  localparam OP_READ = 2'd1;
  localparam OP_WRITE = 2'd2;
  localparam OP_INIT = 2'd3;

  reg        ld0_ready;
  reg        ld1_ready;
  reg        carried_valid;
  reg        carried_port;
  reg [42:0] carried_addr;    // address bits 45:3

  wire        carried0;
  wire        carried1;
  wire        request0;
  wire        request1;
  wire [42:0] addr0;
  wire [42:0] addr1;
  wire [2:0]  bank0;
  wire [2:0]  bank1;
  wire [7:0]  set0;
  wire [7:0]  set1;
  wire        conflict;
  wire        lost0;
  wire        lost1;
  wire        win0;
  wire        win1;
  wire        inval_try;
  wire        inval_on0;
  wire        inval_on1;
  wire [7:0]  use0;
  wire [7:0]  use1;
  wire [7:0]  load_use;
  wire [7:0]  rmw_free;
  wire [7:0]  inject;

  // PORT READY
  assign ld0_req_ready = ld0_ready & ready_enable;
  assign ld1_req_ready = ld1_ready & ready_enable;

  // CANDIDATE LOADS
  assign carried0 = carried_valid & ~carried_port;
  assign carried1 = carried_valid & carried_port;
  assign request0 = (ld0_req_valid & ld0_req_ready) | carried0;
  assign request1 = (ld1_req_valid & ld1_req_ready) | carried1;
  assign addr0 = carried0 ? carried_addr : ld0_req_addr[45:3];
  assign addr1 = carried1 ? carried_addr : ld1_req_addr[45:3];
  assign bank0 = addr0[2:0];
  assign bank1 = addr1[2:0];
  assign set0 = addr0[10:3];
  assign set1 = addr1[10:3];

  // A carried load comes first, else port 0.
  assign conflict = request0 & request1 & (bank0 == bank1) & (set0 != set1);
  assign lost0 = conflict & carried1;
  assign lost1 = conflict & ~carried1;
  assign win0 = request0 & ~lost0;
  assign win1 = request1 & ~lost1;

  // INVALIDATE SLOT
  // A pipe counts as busy when its port presents any load, won or lost, to keep the decision short.
  assign inval_try = inval_pending & ~inval_blocked;
  assign inval_on1 = inval_try & ~request1;
  assign inval_on0 = inval_try & request1 & ~request0;
  assign inval_grant = inval_on0 | inval_on1;

  // TAG PIPE REQUESTS
  assign pipe0_valid = win0 | inval_on0;
  assign pipe0_load = win0;
  assign pipe0_line = inval_on0 ? inval_line : addr0[42:3];
  assign pipe1_valid = win1 | inval_on1;
  assign pipe1_load = win1;
  assign pipe1_line = inval_on1 ? inval_line : addr1[42:3];
  assign slot_lookup = pipe0_valid | pipe1_valid;

  // SUB-BANK USE
  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_bank
      assign use0[k] = win0 & (bank0 == k);
      assign use1[k] = win1 & (bank1 == k);
    end
  endgenerate

  assign load_use = use0 | use1;
  assign rmw_free = ~load_use & {8{~init_active}};
  assign write_grant = want_write & rmw_free;
  assign read_grant = want_read & rmw_free & ~want_write;

  // Injection goes to the lowest-numbered sub-bank that writes.
  assign inject = write_grant & ~(write_grant - 8'd1) & {8{inj_data_armed}};
  assign inj_data_used = |inject;

  // SLOT REGISTER
  integer b;
  always @(posedge clk) begin
    for (b = 0; b < 8; b = b + 1) begin
      if (init_active) begin
        slot_op[2*b +: 2] <= OP_INIT;
        slot_set[8*b +: 8] <= init_set;
      end else if (load_use[b]) begin
        slot_op[2*b +: 2] <= OP_LOAD;
        slot_set[8*b +: 8] <= use0[b] ? set0 : set1;
      end else if (write_grant[b]) begin
        slot_op[2*b +: 2] <= OP_WRITE;
        slot_set[8*b +: 8] <= write_set[8*b +: 8];
      end else begin
        slot_op[2*b +: 2] <= OP_READ;
        slot_set[8*b +: 8] <= read_set[8*b +: 8];
      end
      slot_ld[2*b] <= use0[b];
      slot_ld[2*b+1] <= use1[b];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 8'd0;
      slot_fill <= 8'd0;
      slot_inject <= 8'd0;
      slot_carried <= 2'd0;
    end else begin
      slot_valid <= {8{init_active}} | load_use | write_grant | read_grant;
      slot_fill <= write_grant & write_fill;
      slot_inject <= inject;
      slot_carried <= {win1 & carried1, win0 & carried0};
    end
  end

  // CARRIED LOAD AND READY
  always @(posedge clk) begin
    if (!rst_n) begin
      carried_valid <= 1'b0;
      carried_port <= 1'b0;
      ld0_ready <= 1'b0;
      ld1_ready <= 1'b0;
    end else begin
      carried_valid <= lost0 | lost1;
      carried_port <= lost1;
      ld0_ready <= run & ~hold_loads & ~lost0;
      ld1_ready <= run & ~hold_loads & ~hold_ld1 & ~lost1;
    end
  end

  always @(posedge clk) begin
    carried_addr <= lost1 ? addr1 : addr0;
  end

endmodule
