// AHB-Lite slave side of the register block, forwarding every access to the core clock.
module l1d_regs_ahb (
  input  wire        hclk,
  input  wire        hresetn,
  input  wire        ahb_hsel,
  input  wire [7:0]  ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  output reg         ahb_hreadyout,
  output reg  [31:0] ahb_hrdata,
  output wire        ahb_hresp,
  output reg         request,
  output reg  [5:0]  request_address,
  output reg         request_write,
  output reg  [31:0] request_wdata,
  input  wire        acknowledge,
  input  wire [31:0] response_data,
  output reg         live
);

  reg       pending;                // data phase open
  reg [5:0] pending_address;
  reg       pending_write;
  reg       late_first;             // address phase taken while the reset releases
  reg       late_second;
  wire      late;
  wire      address_phase;
  wire      launch;
  wire      finish;

  // Only 32-bit transfers are defined, so size and byte lanes are not decoded.
  wire      unused_inputs;
  assign unused_inputs = &{1'b0, ahb_hsize, ahb_haddr[1:0], ahb_htrans[0]};

  assign ahb_hresp = 1'b0;

  // TRANSFER CONTROL
  // A request is raised only after the acknowledge has been seen low. Its
  // synchronizer resets to one, so after hresetn an acknowledge left over from
  // before the reset can't complete the next transfer.
  assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign launch = pending & ~request & ~acknowledge;
  assign finish = request & acknowledge;

  // The reset is synchronized inside, so a master that starts right after
  // hresetn rises meets one or two more cycles of internal reset. An address
  // phase in those cycles is kept and served. One taken before the reset is
  // dropped.
  assign late = late_first | late_second;

  always @(posedge hclk) begin
    late_first <= address_phase & ~hresetn;
    late_second <= late_first;
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      pending <= address_phase | (pending & late);
      request <= 1'b0;
      ahb_hreadyout <= ~(address_phase | (pending & late));
    end else if (address_phase) begin
      pending <= 1'b1;
      ahb_hreadyout <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (finish) begin
      request <= 1'b0;
      pending <= 1'b0;
      ahb_hreadyout <= 1'b1;
    end
  end

  // RESET STATE
  // Low from the first edge that clears the request to the first edge after
  // the reset, so the clk side can tell when the request is the slave's own.
  always @(posedge hclk) begin
    live <= hresetn;
  end

  // TRANSFER DATA
  // The address and data are left out of hresetn because the core side may
  // still be sampling them when the reset arrives. The core side takes no
  // request from before the reset (see live).
  always @(posedge hclk) begin
    if (address_phase) begin
      pending_address <= ahb_haddr[7:2];
      pending_write <= ahb_hwrite;
    end
    if (launch) begin
      request_address <= pending_address;
      request_wdata <= ahb_hwdata;
    end
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      request_write <= 1'b0;
    end else if (launch) begin
      request_write <= pending_write;
    end
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hrdata <= 32'd0;
    end else if (finish) begin
      ahb_hrdata <= response_data;
    end
  end

endmodule
