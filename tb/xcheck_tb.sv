`timescale 1ns/1ps

module xcheck_tb;

  localparam integer CYCLES = 3000;
  localparam integer RESET_EDGES = 3;
  localparam integer LINES = 48;

  // CLOCKS
  // The fabric and TAP clocks start at odd offsets so that no edge lines up with clk.
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;

  always #0.45 clk = ~clk;

  initial begin
    #0.37;
    forever #1.25 hclk = ~hclk;
  end

  initial begin
    #1.13;
    forever #5.0 tck = ~tck;
  end

  // PORTS
  // With +idle_x every payload is unknown while its valid is low, as a requester may leave it.
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         trst_n = 1'b0;
  logic         ld0_req_valid = 1'b0;
  logic [45:0]  ld0_req_addr = '0;
  logic         ld1_req_valid = 1'b0;
  logic [45:0]  ld1_req_addr = '0;
  logic         st_req_valid = 1'b0;
  logic [45:0]  st_req_addr = '0;
  logic [2:0]   st_req_way = '0;
  logic [7:0]   st_req_be = '0;
  logic [63:0]  st_req_data = '0;
  logic         fill_valid = 1'b0;
  logic [39:0]  fill_line = '0;
  logic         fill_beat = 1'b0;
  logic [255:0] fill_data = '0;
  logic         inv_valid = 1'b0;
  logic [39:0]  inv_line = '0;
  logic         ahb_hsel = 1'b0;
  logic [7:0]   ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'd0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         tap_tms = 1'b1;
  logic         tap_tdi = 1'b0;

  wire          ld0_req_ready;
  wire          ld0_rsp_valid;
  wire [63:0]   ld0_rsp_data;
  wire          ld0_rsp_hit;
  wire [2:0]    ld0_rsp_way;
  wire          ld0_rsp_corrected;
  wire          ld0_rsp_uncorrectable;
  wire          ld1_req_ready;
  wire          ld1_rsp_valid;
  wire [63:0]   ld1_rsp_data;
  wire          ld1_rsp_hit;
  wire [2:0]    ld1_rsp_way;
  wire          ld1_rsp_corrected;
  wire          ld1_rsp_uncorrectable;
  wire          st_req_ready;
  wire          st_kill_valid;
  wire [7:0]    st_kill_set;
  wire [2:0]    st_kill_way;
  wire          fill_ready;
  wire          fill_done_valid;
  wire          fill_done_cancelled;
  wire          inv_ready;
  wire          ahb_hreadyout;
  wire [31:0]   ahb_hrdata;
  wire          ahb_hresp;
  wire [39:0]   scan_out;
  wire          tap_tdo;

  l1d_top dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .ld0_req_valid         (ld0_req_valid),
    .ld0_req_ready         (ld0_req_ready),
    .ld0_req_addr          (ld0_req_addr),
    .ld0_rsp_valid         (ld0_rsp_valid),
    .ld0_rsp_data          (ld0_rsp_data),
    .ld0_rsp_hit           (ld0_rsp_hit),
    .ld0_rsp_way           (ld0_rsp_way),
    .ld0_rsp_corrected     (ld0_rsp_corrected),
    .ld0_rsp_uncorrectable (ld0_rsp_uncorrectable),
    .ld1_req_valid         (ld1_req_valid),
    .ld1_req_ready         (ld1_req_ready),
    .ld1_req_addr          (ld1_req_addr),
    .ld1_rsp_valid         (ld1_rsp_valid),
    .ld1_rsp_data          (ld1_rsp_data),
    .ld1_rsp_hit           (ld1_rsp_hit),
    .ld1_rsp_way           (ld1_rsp_way),
    .ld1_rsp_corrected     (ld1_rsp_corrected),
    .ld1_rsp_uncorrectable (ld1_rsp_uncorrectable),
    .st_req_valid          (st_req_valid),
    .st_req_ready          (st_req_ready),
    .st_req_addr           (st_req_addr),
    .st_req_way            (st_req_way),
    .st_req_be             (st_req_be),
    .st_req_data           (st_req_data),
    .st_kill_valid         (st_kill_valid),
    .st_kill_set           (st_kill_set),
    .st_kill_way           (st_kill_way),
    .fill_valid            (fill_valid),
    .fill_ready            (fill_ready),
    .fill_line             (fill_line),
    .fill_beat             (fill_beat),
    .fill_data             (fill_data),
    .fill_done_valid       (fill_done_valid),
    .fill_done_cancelled   (fill_done_cancelled),
    .inv_valid             (inv_valid),
    .inv_ready             (inv_ready),
    .inv_line              (inv_line),
    .hclk                  (hclk),
    .hresetn               (hresetn),
    .ahb_hsel              (ahb_hsel),
    .ahb_haddr             (ahb_haddr),
    .ahb_htrans            (ahb_htrans),
    .ahb_hwrite            (ahb_hwrite),
    .ahb_hsize             (ahb_hsize),
    .ahb_hwdata            (ahb_hwdata),
    .ahb_hready            (ahb_hreadyout),
    .ahb_hreadyout         (ahb_hreadyout),
    .ahb_hrdata            (ahb_hrdata),
    .ahb_hresp             (ahb_hresp),
    .scan_en               (1'b0),
    .scan_mode             (1'b0),
    .scan_in               (40'd0),
    .scan_out              (scan_out),
    .tck                   (tck),
    .trst_n                (trst_n),
    .tap_tms               (tap_tms),
    .tap_tdi               (tap_tdi),
    .tap_tdo               (tap_tdo)
  );

  // X CHECKS
  // Each domain's control outputs are checked just before every rising edge of its clock once its
  // reset has been low for three edges, which is when the reset reaches the flops behind the
  // synchronizer. The TAP resets asynchronously, so tap_tdo is checked from the first edge.
  integer unknown = 0;
  integer checked = 0;
  bit     idle_x = 1'b0;

  task automatic report_unknown(input string name, input logic value, input string clock);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown = unknown + 1;
      if (unknown <= 20) begin
        $display("xcheck: %s is %b at a rising edge of %s, %0.2f ns", name, value, clock, $realtime);
      end
    end
  endtask

  initial begin
    integer edges;
    edges = 0;
    forever begin
      @(posedge clk);
      if (rst_n === 1'b0 && edges < RESET_EDGES) edges = edges + 1;
      #0.85;
      if (edges >= RESET_EDGES) begin
        checked = checked + 1;
        report_unknown("ld0_req_ready", ld0_req_ready, "clk");
        report_unknown("ld1_req_ready", ld1_req_ready, "clk");
        report_unknown("ld0_rsp_valid", ld0_rsp_valid, "clk");
        report_unknown("ld1_rsp_valid", ld1_rsp_valid, "clk");
        report_unknown("st_req_ready", st_req_ready, "clk");
        report_unknown("st_kill_valid", st_kill_valid, "clk");
        report_unknown("fill_ready", fill_ready, "clk");
        report_unknown("fill_done_valid", fill_done_valid, "clk");
        report_unknown("fill_done_cancelled", fill_done_cancelled, "clk");
        report_unknown("inv_ready", inv_ready, "clk");
      end
    end
  end

  initial begin
    integer edges;
    edges = 0;
    forever begin
      @(posedge hclk);
      if (hresetn === 1'b0 && edges < RESET_EDGES) edges = edges + 1;
      #2.45;
      if (edges >= RESET_EDGES) begin
        report_unknown("ahb_hreadyout", ahb_hreadyout, "hclk");
        report_unknown("ahb_hresp", ahb_hresp, "hclk");
      end
    end
  end

  initial begin
    #1.08;
    forever begin
      report_unknown("tap_tdo", tap_tdo, "tck");
      #10.0;
    end
  end

  // REQUESTERS
  // Loads pick from a few lines so that some hit; stores go only to a line that a load found, with
  // its way, and a kill notice withdraws every such candidate of its set and way. Every fill brings
  // a line that was never filled before, and invalidates name lines filled earlier.
  logic [39:0] filled [0:LINES-1];
  integer      fills_done = 0;
  integer      loads = 0;
  integer      hits = 0;
  integer      stores = 0;
  integer      invalidates = 0;
  integer      next_line = 0;
  logic [45:0] ld0_sent [$];
  logic [45:0] ld1_sent [$];
  logic [45:0] store_addr [$];
  logic [2:0]  store_way [$];
  integer      i;

  function automatic logic [45:0] load_address();
    logic [39:0] line;
    if (fills_done == 0 || $urandom_range(3) == 0) begin
      line = {26'd0, 14'(next_line + 1000)};
    end else begin
      line = filled[$urandom_range(fills_done > LINES ? LINES - 1 : fills_done - 1)];
    end
    return {line, 3'($urandom_range(7)), 3'd0};
  endfunction

  task automatic idle_payloads();
    if (idle_x) begin
      if (!ld0_req_valid) ld0_req_addr = 'x;
      if (!ld1_req_valid) ld1_req_addr = 'x;
      if (!st_req_valid) begin
        st_req_addr = 'x;
        st_req_way = 'x;
        st_req_be = 'x;
        st_req_data = 'x;
      end
      if (!fill_valid) begin
        fill_line = 'x;
        fill_beat = 1'bx;
        fill_data = 'x;
      end
      if (!inv_valid) inv_line = 'x;
    end
  endtask

  // Port inputs change a little after each rising edge; handshakes, responses and notices are
  // read just before the next one, which is the edge where they count.
  task automatic drive_core();
    bit     ld0_taken;
    bit     ld1_taken;
    bit     st_taken;
    bit     fill_taken;
    bit     inv_taken;
    integer cycle;
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(posedge clk);
      #0.1;

      // TRANSFERS OF THAT EDGE
      if (ld0_taken) ld0_req_valid = 1'b0;
      if (ld1_taken) ld1_req_valid = 1'b0;
      if (st_taken) st_req_valid = 1'b0;
      if (inv_taken) inv_valid = 1'b0;
      if (fill_taken && fill_beat == 1'b0) begin
        fill_beat = 1'b1;
        fill_data = {8{$urandom()}};
      end else if (fill_taken) begin
        fill_valid = 1'b0;
        filled[fills_done % LINES] = fill_line;
        fills_done = fills_done + 1;
        next_line = next_line + 1;
      end

      // NEW REQUESTS
      if (!ld0_req_valid && $urandom_range(1) == 0) begin
        ld0_req_valid = 1'b1;
        ld0_req_addr = load_address();
      end
      if (!ld1_req_valid && $urandom_range(1) == 0) begin
        ld1_req_valid = 1'b1;
        ld1_req_addr = load_address();
      end
      if (!st_req_valid && store_addr.size() > 0 && $urandom_range(2) == 0) begin
        st_req_valid = 1'b1;
        st_req_addr = store_addr.pop_front();
        st_req_way = store_way.pop_front();
        st_req_be = 8'($urandom_range(255));
        st_req_data = {$urandom(), $urandom()};
      end
      if (!fill_valid && $urandom_range(15) == 0) begin
        fill_valid = 1'b1;
        fill_beat = 1'b0;
        fill_line = {26'd0, 14'(next_line + 1000)};
        fill_data = {8{$urandom()}};
      end
      if (!inv_valid && fills_done > 4 && $urandom_range(63) == 0) begin
        inv_valid = 1'b1;
        inv_line = filled[$urandom_range(fills_done > LINES ? LINES - 1 : fills_done - 1)];
      end
      idle_payloads();

      // BEFORE THE NEXT EDGE
      #0.7;
      ld0_taken = ld0_req_valid && ld0_req_ready === 1'b1;
      ld1_taken = ld1_req_valid && ld1_req_ready === 1'b1;
      st_taken = st_req_valid && st_req_ready === 1'b1;
      inv_taken = inv_valid && inv_ready === 1'b1;
      fill_taken = fill_valid && fill_ready === 1'b1;
      // A store whose set and way get a kill notice is withdrawn after the notice cycle.
      if (st_kill_valid === 1'b1 && st_req_valid && st_req_addr[13:6] == st_kill_set && st_req_way == st_kill_way) begin
        st_taken = 1'b1;
      end
      if (ld0_taken) ld0_sent.push_back(ld0_req_addr);
      if (ld1_taken) ld1_sent.push_back(ld1_req_addr);
      loads = loads + ld0_taken + ld1_taken;
      hits = hits + (ld0_rsp_valid === 1'b1 && ld0_rsp_hit === 1'b1) + (ld1_rsp_valid === 1'b1 && ld1_rsp_hit === 1'b1);
      stores = stores + (st_req_valid && st_req_ready === 1'b1);
      invalidates = invalidates + inv_taken;
      if (ld0_rsp_valid === 1'b1) begin
        if (ld0_sent.size() == 0) $fatal(1, "xcheck: ld0 response with no load outstanding");
        if (ld0_rsp_hit === 1'b1) begin
          store_addr.push_back(ld0_sent[0]);
          store_way.push_back(ld0_rsp_way);
        end
        void'(ld0_sent.pop_front());
      end
      if (ld1_rsp_valid === 1'b1) begin
        if (ld1_sent.size() == 0) $fatal(1, "xcheck: ld1 response with no load outstanding");
        if (ld1_rsp_hit === 1'b1) begin
          store_addr.push_back(ld1_sent[0]);
          store_way.push_back(ld1_rsp_way);
        end
        void'(ld1_sent.pop_front());
      end
      if (st_kill_valid === 1'b1) begin
        for (i = store_addr.size() - 1; i >= 0; i = i - 1) begin
          if (store_addr[i][13:6] == st_kill_set && store_way[i] == st_kill_way) begin
            store_addr.delete(i);
            store_way.delete(i);
          end
        end
      end
    end
  endtask

  // AHB-LITE MASTER
  // Single reads of the ID and counter registers. HREADYOUT is read in the middle of each cycle,
  // where it holds the value of the coming edge.
  task automatic bus_wait_ready();
    logic ready;
    do begin
      @(negedge hclk);
      ready = ahb_hreadyout;
      @(posedge hclk);
    end while (ready !== 1'b1);
  endtask

  task automatic drive_bus();
    integer reads;
    for (reads = 0; reads < 40; reads = reads + 1) begin
      @(posedge hclk);
      #0.1;
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b0;
      ahb_haddr = 8'(4 * $urandom_range(4));
      bus_wait_ready();
      #0.1;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_haddr = idle_x ? 'x : 8'd0;
      bus_wait_ready();
      repeat ($urandom_range(8)) @(posedge hclk);
    end
  endtask

  // TAP MASTER
  // Walks to Shift-DR with IDCODE selected and shifts, then back through Update-DR.
  task automatic drive_tap();
    integer rounds;
    integer step;
    for (rounds = 0; rounds < 8; rounds = rounds + 1) begin
      @(negedge tck) tap_tms = 1'b0;
      @(negedge tck) tap_tms = 1'b1;
      @(negedge tck) tap_tms = 1'b0;
      @(negedge tck) tap_tms = 1'b0;
      for (step = 0; step < 32; step = step + 1) begin
        @(negedge tck);
        tap_tdi = $urandom_range(1);
        tap_tms = (step == 31);
      end
      @(negedge tck) tap_tms = 1'b1;
      @(negedge tck) tap_tms = 1'b0;
    end
  endtask

  // WATCHDOG
  // A handshake that never completes ends the run instead of holding it until the time-out.
  initial begin
    #50000;
    $error("xcheck: FAIL, the run did not end within 50 us");
    $fatal(1);
  end

  // SEQUENCE
  // Power-on reset of every domain at once, longer than each minimum length, then initialization
  // and the traffic.
  initial begin
    idle_x = $test$plusargs("idle_x");
    idle_payloads();
    if (idle_x) ahb_haddr = 'x;
    #100;
    trst_n = 1'b1;
    hresetn = 1'b1;
    #5;
    rst_n = 1'b1;
    fork
      drive_core();
      drive_bus();
      drive_tap();
    join
    repeat (20) @(posedge clk);

    $display("xcheck: %0d loads (%0d hits), %0d stores, %0d fills, %0d invalidates", loads, hits, stores, fills_done, invalidates);
    $display("xcheck: %0d clk edges checked, %0d unknown control values", checked, unknown);
    if (unknown != 0 || checked < CYCLES) begin
      $error("xcheck: FAIL");
      $fatal(1);
    end
    $display("xcheck: PASS");
    $finish;
  end

endmodule
