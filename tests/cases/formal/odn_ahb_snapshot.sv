// a mutant's copy names its module apart
`ifndef DESIGN
`define DESIGN odn_ahb
`endif

module odn_ahb_snapshot #(
  parameter CORE_RESET_CYCLES = 16,
  parameter FIXED_CLOCKS = 0,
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

reg         reset_done = 1'b0;
reg [4:0]   core_reset_edges = 5'd0;
reg         window_last;
reg [132:0] snapshot_last;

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

odn_ahb_slow_clock u_slow_clock (
  .hclk         (hclk),
  .core_clk     (core_clk),
  .core_started ()
);

if (FIXED_CLOCKS) begin : fixed
  odn_ahb_fixed_clocks u_fixed_clocks (
    .hclk     (hclk),
    .core_clk (core_clk)
  );
end

`DESIGN u_design (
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

wire [132:0] snapshot = {
  u_design.snapshot_schedule,
  u_design.snapshot_a_transposed,
  u_design.snapshot_b_transposed,
  u_design.snapshot_fp8,
  u_design.snapshot_a_base & BASE_MASK,
  u_design.snapshot_b_base & BASE_MASK
};

// copy window
// the acknowledge is left out, because the core copies only on an edge at
// which its synchronized request is high, so the request and its two stages
// bound every copy
// a core reset clears the acknowledge while the stages may still hold the
// old request, so they are excused in a core reset up to two edges before
// its minimum length, by which time they have followed the request
always @(posedge core_clk) begin
  if (!core_reset) begin
    core_reset_edges <= 5'd0;
  end else if (core_reset_edges != 5'd31) begin
    core_reset_edges <= core_reset_edges + 5'd1;
  end
end

wire request_stages = u_design.u_request_sync.stage1[1] | u_design.u_request_sync.stage2[1];
wire stages_excused = (core_reset_edges != 5'd0) && (core_reset_edges <= CORE_RESET_CYCLES - 2);
wire window = u_design.request | (request_stages & ~stages_excused);

// the power-up state is arbitrary until the first release of hreset_n, by
// which time the bus reset has cleared the request and blocked any load
always @(posedge hclk) begin
  if (hreset_n) begin
    reset_done <= 1'b1;
  end
  window_last <= window;
  snapshot_last <= snapshot;
end

// snapshot held
always @* begin
  if (reset_done && window_last) begin
    assert (snapshot == snapshot_last);
  end
end

endmodule
