// ECC counters, error log and injection registers behind an AHB-Lite slave.
module l1d_regs #(
  parameter WAYS = 8
) (
  input  wire              clk,
  input  wire              rst_n,
  input  wire [7:0]        err_valid,
  input  wire [7:0]        err_uncorrectable,
  input  wire [63:0]       err_set,
  input  wire [23:0]       err_way,
  input  wire [63:0]       err_syndrome,
  input  wire [2:0]        tag_err_valid,
  input  wire [23:0]       tag_err_set,
  input  wire [3*WAYS-1:0] tag_err_ways,
  output wire              inj_data_armed,
  output wire [2:0]        inj_way,
  output wire [71:0]       inj_mask,
  input  wire              inj_data_used,
  output wire              inj_tag_armed,
  output wire              inj_tag_copy,
  output wire [33:0]       inj_tag_mask,
  input  wire              inj_tag_used,
  output wire [WAYS-1:0]   fenced_ways,
  input  wire              hclk,
  input  wire              hresetn,
  input  wire              hresetn_core,
  input  wire              ahb_hsel,
  input  wire [7:0]        ahb_haddr,
  input  wire [1:0]        ahb_htrans,
  input  wire              ahb_hwrite,
  input  wire [2:0]        ahb_hsize,
  input  wire [31:0]       ahb_hwdata,
  input  wire              ahb_hready,
  output wire              ahb_hreadyout,
  output wire [31:0]       ahb_hrdata,
  output wire              ahb_hresp
);

  wire        request;
  wire        request_core;
  wire [5:0]  request_address;
  wire        request_write;
  wire [31:0] request_wdata;
  wire        acknowledge;
  wire        acknowledge_ahb;
  wire        live;
  wire        live_core;
  reg         closed;
  reg         reset_seen;
  wire        request_open;
  wire [31:0] response_data;
  wire [31:0] corrected_count;
  wire [31:0] uncorrectable_count;
  wire [31:0] tag_count;
  wire [3:0]  log_status;
  wire [31:0] log_where;
  wire        clear_corrected;
  wire        clear_uncorrectable;
  wire        clear_tag;
  wire        clear_log;

  // AHB SIDE
  l1d_regs_ahb u_ahb (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge_ahb),
    .response_data   (response_data),
    .live            (live)
  );

  // CROSSING
  // Neither side's reset clears the other side's half of the handshake. The
  // request synchronizer runs through rst_n, and the acknowledge synchronizer
  // resets to one, so the AHB side waits to see the core side idle.
  l1d_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_core)
  );

  l1d_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (acknowledge),
    .q     (acknowledge_ahb)
  );

  // AHB RESET SEEN FROM THE CORE SIDE
  // Until the AHB side's own reset has cleared its request, the request and
  // its fields hold power-up values, and the clk side can leave rst_n before
  // that. So from the time hresetn_core (hresetn through a clk synchronizer)
  // is seen low, the core takes no request until the AHB side's reset, seen
  // through live, has begun and ended. The release of live comes at least
  // two hclk edges after the port rises, so it is seen after hresetn_core.
  // rst_n leaves this state alone, so an access that waits through rst_n
  // alone is served after it.
  l1d_sync #(
    .RESET_VALUE (1'b0)
  ) u_live_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (live),
    .q     (live_core)
  );

  always @(posedge clk) begin
    if (!hresetn_core) begin
      closed <= 1'b1;
      reset_seen <= 1'b0;
    end else if (!live_core) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      closed <= 1'b0;
      reset_seen <= 1'b0;
    end
  end

  assign request_open = hresetn_core & ~closed;

  // CORE SIDE
  l1d_regs_core #(
    .WAYS (WAYS)
  ) u_core (
    .clk                 (clk),
    .rst_n               (rst_n),
    .request             (request_core),
    .request_open        (request_open),
    .request_address     (request_address),
    .request_write       (request_write),
    .request_wdata       (request_wdata),
    .acknowledge         (acknowledge),
    .response_data       (response_data),
    .corrected_count     (corrected_count),
    .uncorrectable_count (uncorrectable_count),
    .tag_count           (tag_count),
    .log_status          (log_status),
    .log_where           (log_where),
    .clear_corrected     (clear_corrected),
    .clear_uncorrectable (clear_uncorrectable),
    .clear_tag           (clear_tag),
    .clear_log           (clear_log),
    .inj_data_armed      (inj_data_armed),
    .inj_way             (inj_way),
    .inj_mask            (inj_mask),
    .inj_data_used       (inj_data_used),
    .inj_tag_armed       (inj_tag_armed),
    .inj_tag_copy        (inj_tag_copy),
    .inj_tag_mask        (inj_tag_mask),
    .inj_tag_used        (inj_tag_used),
    .fenced_ways         (fenced_ways)
  );

  l1d_regs_log #(
    .WAYS (WAYS)
  ) u_log (
    .clk                 (clk),
    .rst_n               (rst_n),
    .err_valid           (err_valid),
    .err_uncorrectable   (err_uncorrectable),
    .err_set             (err_set),
    .err_way             (err_way),
    .err_syndrome        (err_syndrome),
    .tag_err_valid       (tag_err_valid),
    .tag_err_set         (tag_err_set),
    .tag_err_ways        (tag_err_ways),
    .clear_corrected     (clear_corrected),
    .clear_uncorrectable (clear_uncorrectable),
    .clear_tag           (clear_tag),
    .clear_log           (clear_log),
    .corrected_count     (corrected_count),
    .uncorrectable_count (uncorrectable_count),
    .tag_count           (tag_count),
    .log_status          (log_status),
    .log_where           (log_where)
  );

endmodule
