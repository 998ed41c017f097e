module odn_ahb_miter #(
  parameter MUTANT = 98,
  parameter COMPARE_WHILE_HELD = 1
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

wire first_step;

wire        reference_hreadyout;
wire        reference_hresp;
wire [31:0] reference_hrdata;
wire        reference_hold;
wire [1:0]  reference_schedule;
wire        reference_a_transposed;
wire        reference_b_transposed;
wire        reference_fp8;
wire [63:0] reference_a_base;
wire [63:0] reference_b_base;

wire        mutant_hreadyout;
wire        mutant_hresp;
wire [31:0] mutant_hrdata;
wire        mutant_hold;
wire [1:0]  mutant_schedule;
wire        mutant_a_transposed;
wire        mutant_b_transposed;
wire        mutant_fp8;
wire [63:0] mutant_a_base;
wire [63:0] mutant_b_base;

odn_ahb_environment u_environment (
  .hclk       (hclk),
  .core_clk   (core_clk),
  .hreset_n   (hreset_n),
  .core_reset (core_reset),
  .scan_mode  (scan_mode),
  .first_step (first_step)
);

odn_ahb u_reference (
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
  .ahb_hreadyout    (reference_hreadyout),
  .ahb_hresp        (reference_hresp),
  .ahb_hrdata       (reference_hrdata),
  .cfg_hold         (reference_hold),
  .cfg_idle         (cfg_idle),
  .cfg_schedule     (reference_schedule),
  .cfg_a_transposed (reference_a_transposed),
  .cfg_b_transposed (reference_b_transposed),
  .cfg_fp8          (reference_fp8),
  .cfg_a_base       (reference_a_base),
  .cfg_b_base       (reference_b_base)
);

odn_ahb_mutant u_mutant (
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
  .ahb_hreadyout    (mutant_hreadyout),
  .ahb_hresp        (mutant_hresp),
  .ahb_hrdata       (mutant_hrdata),
  .cfg_hold         (mutant_hold),
  .cfg_idle         (cfg_idle),
  .cfg_schedule     (mutant_schedule),
  .cfg_a_transposed (mutant_a_transposed),
  .cfg_b_transposed (mutant_b_transposed),
  .cfg_fp8          (mutant_fp8),
  .cfg_a_base       (mutant_a_base),
  .cfg_b_base       (mutant_b_base)
);

// common start state
// every flop of the two copies starts from the same arbitrary value, so a
// flop added to the module must be added here as well
always_comb begin
  if (first_step) begin
    assume (u_mutant.u_reset_sync.stage1 == u_reference.u_reset_sync.stage1);
    assume (u_mutant.u_reset_sync.stage2 == u_reference.u_reset_sync.stage2);
    assume (u_mutant.bus_reset == u_reference.bus_reset);
    assume (u_mutant.error_first == u_reference.error_first);
    assume (u_mutant.error_second == u_reference.error_second);
    assume (u_mutant.write_phase == u_reference.write_phase);
    assume (u_mutant.data_base == u_reference.data_base);
    assume (u_mutant.data_index == u_reference.data_index);
    assume (u_mutant.schedule == u_reference.schedule);
    assume (u_mutant.a_transposed == u_reference.a_transposed);
    assume (u_mutant.b_transposed == u_reference.b_transposed);
    assume (u_mutant.fp8 == u_reference.fp8);
    assume (u_mutant.a_base == u_reference.a_base);
    assume (u_mutant.b_base == u_reference.b_base);
    assume (u_mutant.pending == u_reference.pending);
    assume (u_mutant.request == u_reference.request);
    assume (u_mutant.busy == u_reference.busy);
    assume (u_mutant.snapshot_schedule == u_reference.snapshot_schedule);
    assume (u_mutant.snapshot_a_transposed == u_reference.snapshot_a_transposed);
    assume (u_mutant.snapshot_b_transposed == u_reference.snapshot_b_transposed);
    assume (u_mutant.snapshot_fp8 == u_reference.snapshot_fp8);
    assume (u_mutant.snapshot_a_base == u_reference.snapshot_a_base);
    assume (u_mutant.snapshot_b_base == u_reference.snapshot_b_base);
    assume (u_mutant.u_acknowledge_sync.stage1 == u_reference.u_acknowledge_sync.stage1);
    assume (u_mutant.u_acknowledge_sync.stage2 == u_reference.u_acknowledge_sync.stage2);
    assume (u_mutant.u_request_sync.stage1 == u_reference.u_request_sync.stage1);
    assume (u_mutant.u_request_sync.stage2 == u_reference.u_request_sync.stage2);
    assume (u_mutant.acknowledge == u_reference.acknowledge);
    assume (u_mutant.load_needed == u_reference.load_needed);
    assume (u_mutant.cfg_hold == u_reference.cfg_hold);
    assume (u_mutant.cfg_schedule == u_reference.cfg_schedule);
    assume (u_mutant.cfg_a_transposed == u_reference.cfg_a_transposed);
    assume (u_mutant.cfg_b_transposed == u_reference.cfg_b_transposed);
    assume (u_mutant.cfg_fp8 == u_reference.cfg_fp8);
    assume (u_mutant.cfg_a_base == u_reference.cfg_a_base);
    assume (u_mutant.cfg_b_base == u_reference.cfg_b_base);
  end
end

// flops beyond the mutant's reach
// these are proved equal as well, because the solver does not find the
// equality of the 64-bit registers on its own within the time limit
always_comb begin
  if (MUTANT == 98) begin
    assert (u_mutant.u_reset_sync.stage1 == u_reference.u_reset_sync.stage1);
    assert (u_mutant.u_reset_sync.stage2 == u_reference.u_reset_sync.stage2);
    assert (u_mutant.bus_reset == u_reference.bus_reset);
    assert (u_mutant.error_first == u_reference.error_first);
    assert (u_mutant.error_second == u_reference.error_second);
    assert (u_mutant.write_phase == u_reference.write_phase);
    assert (u_mutant.data_base == u_reference.data_base);
    assert (u_mutant.data_index == u_reference.data_index);
    assert (u_mutant.schedule == u_reference.schedule);
    assert (u_mutant.a_transposed == u_reference.a_transposed);
    assert (u_mutant.b_transposed == u_reference.b_transposed);
    assert (u_mutant.fp8 == u_reference.fp8);
    assert (u_mutant.a_base == u_reference.a_base);
    assert (u_mutant.b_base == u_reference.b_base);
    assert (u_mutant.pending == u_reference.pending);
    assert (u_mutant.request == u_reference.request);
    assert (u_mutant.busy == u_reference.busy);
    assert (u_mutant.u_acknowledge_sync.stage1 == u_reference.u_acknowledge_sync.stage1);
    assert (u_mutant.u_acknowledge_sync.stage2 == u_reference.u_acknowledge_sync.stage2);
    assert (u_mutant.u_request_sync.stage1 == u_reference.u_request_sync.stage1);
    assert (u_mutant.u_request_sync.stage2 == u_reference.u_request_sync.stage2);
    assert (u_mutant.acknowledge == u_reference.acknowledge);
    assert (u_mutant.load_needed == u_reference.load_needed);
    assert (u_mutant.cfg_hold == u_reference.cfg_hold);
  end
  if (MUTANT == 100) begin
    assert (u_mutant.u_reset_sync.stage1 == u_reference.u_reset_sync.stage1);
    assert (u_mutant.u_reset_sync.stage2 == u_reference.u_reset_sync.stage2);
    assert (u_mutant.bus_reset == u_reference.bus_reset);
    assert (u_mutant.error_first == u_reference.error_first);
    assert (u_mutant.error_second == u_reference.error_second);
    assert (u_mutant.write_phase == u_reference.write_phase);
    assert (u_mutant.data_base == u_reference.data_base);
    assert (u_mutant.data_index == u_reference.data_index);
    assert (u_mutant.schedule == u_reference.schedule);
    assert (u_mutant.a_transposed == u_reference.a_transposed);
    assert (u_mutant.b_transposed == u_reference.b_transposed);
    assert (u_mutant.fp8 == u_reference.fp8);
    assert (u_mutant.a_base == u_reference.a_base);
    assert (u_mutant.b_base == u_reference.b_base);
    assert (u_mutant.pending == u_reference.pending);
    assert (u_mutant.request == u_reference.request);
    assert (u_mutant.busy == u_reference.busy);
    assert (u_mutant.snapshot_schedule == u_reference.snapshot_schedule);
    assert (u_mutant.snapshot_b_transposed == u_reference.snapshot_b_transposed);
    assert (u_mutant.snapshot_fp8 == u_reference.snapshot_fp8);
    assert (u_mutant.snapshot_a_base == u_reference.snapshot_a_base);
    assert (u_mutant.snapshot_b_base == u_reference.snapshot_b_base);
    assert (u_mutant.u_acknowledge_sync.stage1 == u_reference.u_acknowledge_sync.stage1);
    assert (u_mutant.u_acknowledge_sync.stage2 == u_reference.u_acknowledge_sync.stage2);
    assert (u_mutant.u_request_sync.stage1 == u_reference.u_request_sync.stage1);
    assert (u_mutant.u_request_sync.stage2 == u_reference.u_request_sync.stage2);
    assert (u_mutant.acknowledge == u_reference.acknowledge);
    assert (u_mutant.load_needed == u_reference.load_needed);
    assert (u_mutant.cfg_hold == u_reference.cfg_hold);
    assert (u_mutant.cfg_schedule == u_reference.cfg_schedule);
    assert (u_mutant.cfg_b_transposed == u_reference.cfg_b_transposed);
    assert (u_mutant.cfg_fp8 == u_reference.cfg_fp8);
    assert (u_mutant.cfg_a_base == u_reference.cfg_a_base);
    assert (u_mutant.cfg_b_base == u_reference.cfg_b_base);
  end
end

// ports
always_comb begin
  assert (mutant_hreadyout == reference_hreadyout);
  assert (mutant_hresp == reference_hresp);
  assert (mutant_hrdata == reference_hrdata);
  assert (mutant_hold == reference_hold);
end

// configuration in force
// with COMPARE_WHILE_HELD at 0 the copies may differ while cfg_hold is high,
// because the core accepts no command then and takes a fresh copy before
// cfg_hold falls
always_comb begin
  if (COMPARE_WHILE_HELD || !reference_hold) begin
    assert (mutant_schedule == reference_schedule);
    assert (mutant_a_transposed == reference_a_transposed);
    assert (mutant_b_transposed == reference_b_transposed);
    assert (mutant_fp8 == reference_fp8);
    assert (mutant_a_base == reference_a_base);
    assert (mutant_b_base == reference_b_base);
  end
end

endmodule
