module odn_ahb_copy #(
  parameter EXCUSE_IN_FLIGHT = 1,
  parameter [63:0] BASE_MASK = {64{1'b1}}
) (
  input        hclk,
  input        hreset_n,
  input        core_clk,
  input        core_reset,
  input        scan_mode,
  input        ahb_hsel,
  input [11:0] ahb_haddr,
  input [1:0]  ahb_htrans,
  input        ahb_hwrite,
  input [2:0]  ahb_hsize,
  input [2:0]  ahb_hburst,
  input [3:0]  ahb_hprot,
  input [31:0] ahb_hwdata,
  input        ahb_hready,
  input        cfg_idle
);

wire core_started;

wire        hreadyout;
wire        hresp;
wire [31:0] hrdata;
wire        hold;
wire [1:0]  schedule;
wire        a_transposed;
wire        b_transposed;
wire        fp8;
wire [63:0] a_base;
wire [63:0] b_base;

odn_ahb_environment u_environment (
  .hclk       (hclk),
  .core_clk   (core_clk),
  .hreset_n   (hreset_n),
  .core_reset (core_reset),
  .scan_mode  (scan_mode),
  .first_step ()
);

odn_ahb u_design (
  .hclk             (hclk),
  .hreset_n         (hreset_n),
  .core_clk         (core_clk),
  .core_reset       (core_reset),
  .scan_mode        (scan_mode),
  .ahb_hsel         (ahb_hsel),
  .ahb_haddr        (ahb_haddr),
  .ahb_htrans       (ahb_htrans),
  .ahb_hwrite       (ahb_hwrite),
  .ahb_hsize        (ahb_hsize),
  .ahb_hburst       (ahb_hburst),
  .ahb_hprot        (ahb_hprot),
  .ahb_hwdata       (ahb_hwdata),
  .ahb_hready       (ahb_hready),
  .ahb_hreadyout    (hreadyout),
  .ahb_hresp        (hresp),
  .ahb_hrdata       (hrdata),
  .cfg_hold         (hold),
  .cfg_idle         (cfg_idle),
  .cfg_schedule     (schedule),
  .cfg_a_transposed (a_transposed),
  .cfg_b_transposed (b_transposed),
  .cfg_fp8          (fp8),
  .cfg_a_base       (a_base),
  .cfg_b_base       (b_base)
);

odn_ahb_slow_clock u_slow_clock (
  .hclk         (hclk),
  .core_clk     (core_clk),
  .core_started (core_started)
);

// write in flight
// busy rises on the edge that writes the register and reaches cfg_hold
// through the two synchronizer stages, so until then the core may still use
// the old copy
wire in_flight = u_design.busy | u_design.u_request_sync.stage1[0] | u_design.u_request_sync.stage2[0];

// configuration in force
// the power-up state is arbitrary until the first core_clk edge applies the
// core reset
always @* begin
  if (core_started && !hold && (!EXCUSE_IN_FLIGHT || !in_flight)) begin
    assert (schedule == u_design.schedule);
    assert (a_transposed == u_design.a_transposed);
    assert (b_transposed == u_design.b_transposed);
    assert (fp8 == u_design.fp8);
    assert (((a_base ^ u_design.a_base) & BASE_MASK) == 64'd0);
    assert (((b_base ^ u_design.b_base) & BASE_MASK) == 64'd0);
  end
end

endmodule
