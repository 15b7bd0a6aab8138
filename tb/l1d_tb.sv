`timescale 1ns/1ps

module l1d_tb;

  localparam int WAYS = 8;
  localparam int CHECKS = (WAYS + 3) / 4;
  localparam int MBIST_BITS = 4 * 2 * (WAYS + CHECKS) + 2 * WAYS + 2;
  localparam int SETS = 256;

  // CLOCKS
  real clk_period = 0.9;
  real hclk_period = 2.5;
  real tck_period = 10.0;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  bit tck_run = 1'b1;

  // A power-up case stops clk and hclk low and starts them again with chosen first rising edges.
  bit clk_hold;
  bit hclk_hold;
  realtime clk_first_rise;
  realtime hclk_first_rise;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.9;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
      if (!clk && clk_hold) begin
        wait (!clk_hold);
        #(clk_first_rise - $realtime);
        clk = 1'b1;
      end
    end
  end

  // The fabric and TAP clocks start at odd offsets so that no edge lines up with clk.
  initial begin
    #0.37;
    forever begin
      #(hclk_period / 2.0);
      hclk = ~hclk;
      if (!hclk && hclk_hold) begin
        wait (!hclk_hold);
        #(hclk_first_rise - $realtime);
        hclk = 1'b1;
      end
    end
  end

  initial begin
    #1.13;
    forever begin
      #(tck_period / 2.0);
      if (tck_run || tck)
        tck = ~tck;
    end
  end

  // RESETS
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n = 1'b0;

  // DESIGN PORTS
  logic        ld0_req_valid = 1'b0;
  logic        ld0_req_ready;
  logic [45:0] ld0_req_addr = '0;
  logic        ld0_rsp_valid;
  logic [63:0] ld0_rsp_data;
  logic        ld0_rsp_hit;
  logic [2:0]  ld0_rsp_way;
  logic        ld0_rsp_corrected;
  logic        ld0_rsp_uncorrectable;
  logic        ld1_req_valid = 1'b0;
  logic        ld1_req_ready;
  logic [45:0] ld1_req_addr = '0;
  logic        ld1_rsp_valid;
  logic [63:0] ld1_rsp_data;
  logic        ld1_rsp_hit;
  logic [2:0]  ld1_rsp_way;
  logic        ld1_rsp_corrected;
  logic        ld1_rsp_uncorrectable;
  logic        st_req_valid = 1'b0;
  logic        st_req_ready;
  logic [45:0] st_req_addr = '0;
  logic [2:0]  st_req_way = '0;
  logic [7:0]  st_req_be = '0;
  logic [63:0] st_req_data = '0;
  logic        st_kill_valid;
  logic [7:0]  st_kill_set;
  logic [2:0]  st_kill_way;
  logic        fill_valid = 1'b0;
  logic        fill_ready;
  logic [39:0] fill_line = '0;
  logic        fill_beat = 1'b0;
  logic [255:0] fill_data = '0;
  logic        fill_done_valid;
  logic        fill_done_cancelled;
  logic        inv_valid = 1'b0;
  logic        inv_ready;
  logic [39:0] inv_line = '0;
  logic        ahb_hsel = 1'b0;
  logic [7:0]  ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;
  logic        tap_tms = 1'b1;
  logic        tap_tdi = 1'b0;
  logic        tap_tdo;

  // The bench is the only AHB-Lite master, so HREADY is the slave's own HREADYOUT.
  assign ahb_hready = ahb_hreadyout;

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
    .ahb_hready            (ahb_hready),
    .ahb_hreadyout         (ahb_hreadyout),
    .ahb_hrdata            (ahb_hrdata),
    .ahb_hresp             (ahb_hresp),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .scan_in               (scan_in),
    .scan_out              (scan_out),
    .tck                   (tck),
    .trst_n                (trst_n),
    .tap_tms               (tap_tms),
    .tap_tdi               (tap_tdi),
    .tap_tdo               (tap_tdo)
  );

  `include "l1d_tb_model.svh"
  `include "l1d_tb_engine.svh"
  `include "l1d_tb_bus.svh"
  `include "l1d_tb_tests.svh"

  // RUN SELECTION
  string test_name;
  int unsigned seed;
  real watchdog_ns;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    void'($value$plusargs("error_limit=%d", error_limit));
    rng_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    if (rng_state == 0)
      rng_state = 1;
    $display("BENCH run test=%s seed=%0d clk=%0.3f ns", test_name, seed, clk_period);

    power_on_reset();
    case (test_name)
      "fence":      run_fence();
      "throughput": run_throughput();
      "workload":   run_workload();
      "random":     run_random();
      "review":     run_review();
      "ecc":        run_ecc();
      "tagerr":     run_tagerr();
      "inval_log":  run_inval_log();
      "resets":     run_resets();
      "power_up":   run_power_up();
      "mbist":      run_mbist();
      "ahb":        run_ahb();
      "kill_queue": run_kill_queue();
      "inval_bound": run_inval_bound();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    watchdog_ns = 400000.0;
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns, test %s", watchdog_ns, test_name));
    finish_run();
  end

endmodule
