// IEEE 1149.1 test access port with the memory BIST instructions.
module l1d_tap #(
  parameter STATUS_BITS = 98
) (
  input  wire                   tck,
  input  wire                   trst_n,
  input  wire                   tap_tms,
  input  wire                   tap_tdi,
  output reg                    tap_tdo,
  output reg                    start_pulse,
  input  wire [STATUS_BITS-1:0] status
);

  // Controller states, coded as in IEEE 1149.1
  localparam [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam [3:0] RUN_TEST_IDLE = 4'hC;
  localparam [3:0] SELECT_DR_SCAN = 4'h7;
  localparam [3:0] CAPTURE_DR = 4'h6;
  localparam [3:0] SHIFT_DR = 4'h2;
  localparam [3:0] EXIT1_DR = 4'h1;
  localparam [3:0] PAUSE_DR = 4'h3;
  localparam [3:0] EXIT2_DR = 4'h0;
  localparam [3:0] UPDATE_DR = 4'h5;
  localparam [3:0] SELECT_IR_SCAN = 4'h4;
  localparam [3:0] CAPTURE_IR = 4'hE;
  localparam [3:0] SHIFT_IR = 4'hA;
  localparam [3:0] EXIT1_IR = 4'h9;
  localparam [3:0] PAUSE_IR = 4'hB;
  localparam [3:0] EXIT2_IR = 4'h8;
  localparam [3:0] UPDATE_IR = 4'hD;

  // Instructions
  localparam [3:0] IDCODE = 4'b0001;
  localparam [3:0] MBIST_START = 4'b1000;
  localparam [3:0] MBIST_STATUS = 4'b1001;

  localparam [31:0] IDCODE_VALUE = 32'h111D_0001;
  localparam DR_BITS = (STATUS_BITS > 32) ? STATUS_BITS : 32;

  reg  [3:0]         state;
  reg  [3:0]         state_next;
  reg  [3:0]         instruction;
  reg  [3:0]         instruction_shift;
  reg  [DR_BITS-1:0] data_shift;      // shared by every data register, read out at bit 0

  // CONTROLLER
  always @(*) begin
    case (state)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN: state_next = tap_tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR: state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN: state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
      default: state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= IDCODE;
      instruction <= IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        instruction_shift <= 4'b0001;
      end else if (state == SHIFT_IR) begin
        instruction_shift <= {tap_tdi, instruction_shift[3:1]};
      end
      if (state == TEST_LOGIC_RESET) begin
        instruction <= IDCODE;
      end else if (state == UPDATE_IR) begin
        instruction <= instruction_shift;
      end
    end
  end

  // DATA REGISTERS
  // BYPASS, MBIST_START and unknown codes use bit 0 alone.
  always @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE: data_shift[31:0] <= IDCODE_VALUE;
        MBIST_STATUS: data_shift[STATUS_BITS-1:0] <= status;
        default: data_shift[0] <= 1'b0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE: data_shift[31:0] <= {tap_tdi, data_shift[31:1]};
        MBIST_STATUS: data_shift[STATUS_BITS-1:0] <= {tap_tdi, data_shift[STATUS_BITS-1:1]};
        default: data_shift[0] <= tap_tdi;
      endcase
    end
  end

  // MBIST START
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_pulse <= 1'b0;
    end else begin
      start_pulse <= (state == UPDATE_DR) & (instruction == MBIST_START) & data_shift[0];
    end
  end

  // TEST DATA OUT
  always @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tap_tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tap_tdo <= data_shift[0];
    end else begin
      tap_tdo <= 1'b0;
    end
  end

endmodule
