  // REGISTER MAP
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CE_COUNT = 8'h04;
  localparam bit [7:0] REG_UE_COUNT = 8'h08;
  localparam bit [7:0] REG_TAG_COUNT = 8'h0C;
  localparam bit [7:0] REG_LOG_STATUS = 8'h10;
  localparam bit [7:0] REG_LOG_WHERE = 8'h14;
  localparam bit [7:0] REG_INJ_CTRL = 8'h18;
  localparam bit [7:0] REG_INJ_MASK_LO = 8'h1C;
  localparam bit [7:0] REG_INJ_MASK_HI = 8'h20;
  localparam bit [7:0] REG_WAY_FENCE = 8'h24;
  localparam bit [31:0] ID_VALUE = {16'h11D0, 8'h01, 8'(WAYS)};

  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_MBIST_START = 4'b1000;
  localparam bit [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam bit [3:0] IR_BYPASS = 4'b1111;
  localparam bit [31:0] IDCODE_VALUE = 32'h111D_0001;

  int ahb_wait_limit = 400;
  int unsigned ahb_longest_wait;
  bit ahb_aborted;

  // AHB-LITE MASTER
  // One transfer at a time, none while hresetn is low; a fall of hresetn ends the transfer as the master's
  // own reset would.
  task automatic ahb_transfer(input bit write, input bit [7:0] addr, input bit [31:0] wdata,
                              output bit [31:0] rdata);
    int waited;
    ahb_aborted = 1'b0;
    rdata = '0;
    @(negedge hclk);
    while (hresetn !== 1'b1)
      @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    waited = 0;
    forever begin
      #(hclk_period * 0.4);
      if (hresetn !== 1'b1) begin
        ahb_aborted = 1'b1;
        break;
      end
      if (ahb_hreadyout === 1'b1)
        break;
      @(negedge hclk);
      waited++;
      if (waited > ahb_wait_limit) begin
        fail($sformatf("AHB address phase at %h stalled %0d cycles", addr, waited));
        ahb_aborted = 1'b1;
        break;
      end
    end
    // Address and direction are free while the bus is idle, so the slave must have taken them already.
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 8'(rnd());
    ahb_hwrite = rnd() % 2 == 1;
    ahb_hwdata = wdata;
    if (ahb_aborted)
      return;
    waited = 0;
    forever begin
      #(hclk_period * 0.4);
      if (hresetn !== 1'b1) begin
        ahb_aborted = 1'b1;
        break;
      end
      if (ahb_hreadyout === 1'b1)
        break;
      @(negedge hclk);
      waited++;
      if (waited > ahb_wait_limit) begin
        fail($sformatf("AHB data phase at %h stalled %0d cycles", addr, waited));
        ahb_aborted = 1'b1;
        break;
      end
    end
    if (waited > ahb_longest_wait)
      ahb_longest_wait = waited;
    if (!ahb_aborted) begin
      rdata = ahb_hrdata;
      if (ahb_hresp !== 1'b0)
        fail($sformatf("AHB response ERROR at %h", addr));
      if ($isunknown(ahb_hrdata) && !write)
        fail($sformatf("AHB read of %h returned unknown data", addr));
    end
  endtask

  task automatic ahb_read(input bit [7:0] addr, output bit [31:0] data);
    ahb_transfer(1'b0, addr, 32'h0, data);
  endtask

  task automatic ahb_write(input bit [7:0] addr, input bit [31:0] data);
    bit [31:0] unused;
    ahb_transfer(1'b1, addr, data, unused);
  endtask

  task automatic ahb_expect(input bit [7:0] addr, input bit [31:0] expected, input string what);
    bit [31:0] data;
    ahb_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, expected));
  endtask

  // WAY_FENCE WRITES
  // The write data is on the bus only in the data phase, so the bus monitor takes the value from here.
  task automatic fence_write(input bit [31:0] value);
    fence_next = value[7:0];
    ahb_write(REG_WAY_FENCE, value);
  endtask

  // From the address phase until the data phase ends a victim may follow either value. A fill accepted in
  // the last two cycles can still choose its victim after the address phase.
  function automatic void fence_write_started();
    fence_before = fence_written;
    fence_written = fence_next;
    fence_in_flight = 1'b1;
    fence_address_at = $realtime;
    fence_old_until = 0;
    fence_new_from = 32'hFFFF_FFFF;
    foreach (fills[i])
      if (!fills[i].learned && fills[i].beat0 + 2 >= cyc) begin
        int set;
        set = line_set(fills[i].line);
        fills[i].fence_new = fence_mask(fence_written);
        if (fills[i].fence_new != fills[i].fence_old) begin
          fills[i].known = 1'b0;
          doom_maybe_all(set);
          if (race_on[set] && race_from[set] == fills[i].beat0) begin
            race_fence[set][1] = fills[i].fence_new;
            race_first[set][1] = -2;
          end
        end
      end
  endfunction

  always @(posedge hclk)
    if (hresetn === 1'b1 && ahb_hready === 1'b1) begin
      if (fence_in_flight && !fence_unsure) begin
        fence_in_flight = 1'b0;
        fence_done_cycle = cyc;
      end
      if (ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hwrite === 1'b1 && ahb_haddr === REG_WAY_FENCE)
        fence_write_started();
    end

  // TAP MASTER
  // TMS and TDI change on the falling edge of tck and TDO is taken on the rising edge.
  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_reset_by_tms();
    bit unused;
    repeat (6)
      tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle; returns the captured IR bits.
  task automatic tap_ir(input bit [3:0] ir, output bit [3:0] captured);
    bit tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, ir[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_dr(input int length, input bit [127:0] din, output bit [127:0] dout);
    bit tdo;
    dout = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, din[i], tdo);
      dout[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_load_ir(input bit [3:0] ir);
    bit [3:0] captured;
    tap_ir(ir, captured);
    if (captured !== 4'b0001)
      fail($sformatf("TAP IR capture %b, expected 0001", captured));
  endtask

  task automatic tap_read_idcode(input string what);
    bit [127:0] dout;
    tap_dr(32, '0, dout);
    if (dout[31:0] !== IDCODE_VALUE)
      fail($sformatf("%s: IDCODE %h, expected %h", what, dout[31:0], IDCODE_VALUE));
  endtask

  task automatic tap_mbist_start();
    bit [127:0] dout;
    tap_load_ir(IR_MBIST_START);
    tap_dr(1, 128'h1, dout);
  endtask

  task automatic tap_mbist_status(output bit [127:0] status);
    tap_load_ir(IR_MBIST_STATUS);
    tap_dr(MBIST_BITS, '0, status);
  endtask

  // TDO MONITOR
  realtime tck_fall_time;
  bit tdo_check_on;

  // The bench follows the TAP controller from tap_tms; tap_tdo must be 0 outside the two shift states.
  typedef enum int {TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR,
                    TAP_EXIT2_DR, TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR,
                    TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR} tap_state_t;
  tap_state_t tap_state = TAP_RESET;

  function automatic tap_state_t tap_next(input tap_state_t state, input bit tms);
    case (state)
      TAP_RESET:      return tms ? TAP_RESET : TAP_IDLE;
      TAP_IDLE:       return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return tms ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return tms ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (trst_n !== 1'b1) begin
      tap_state <= TAP_RESET;
    end else begin
      if (tdo_check_on && tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && tap_tdo !== 1'b0)
        fail($sformatf("tap_tdo is %b in TAP state %s", tap_tdo, tap_state.name()));
      tap_state <= tap_next(tap_state, tap_tms);
    end
  end

  always @(negedge tck)
    tck_fall_time = $realtime;

  always @(tap_tdo)
    if (tdo_check_on && trst_n === 1'b1 && $realtime != tck_fall_time)
      fail($sformatf("tap_tdo changed at %0t, away from a falling edge of tck", $realtime));
