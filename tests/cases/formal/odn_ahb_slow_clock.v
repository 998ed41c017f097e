module odn_ahb_slow_clock #(
  parameter QUIET_PERIODS_MAX = -1
) (
  input  hclk,
  input  core_clk,
  output core_started
);

reg       hclk_last;
reg       core_clk_last;
reg       hclk_seen = 1'b0;
reg       core_clk_seen = 1'b0;
reg       core_edge_seen = 1'b0;
reg [4:0] quiet_periods = 5'd0;

assign core_started = core_clk_seen;

wire hclk_edge = hclk & ~hclk_last;
wire core_edge = core_clk & ~core_clk_last;
wire period_quiet = ~core_edge_seen & ~core_edge;
wire [4:0] quiet_periods_now = ~period_quiet ? 5'd0 : (quiet_periods == 5'd31) ? quiet_periods : quiet_periods + 5'd1;

// quiet hclk periods
// a core_clk edge in the same step as the hclk edge counts for the period
// that ends there, as in the clock ratio of the environment
always @($global_clock) begin
  hclk_last <= hclk;
  core_clk_last <= core_clk;
  if (core_edge) begin
    core_clk_seen <= 1'b1;
  end
  if (hclk_edge) begin
    hclk_seen <= 1'b1;
    core_edge_seen <= 1'b0;
  end else if (core_edge) begin
    core_edge_seen <= 1'b1;
  end
  if (hclk_edge & hclk_seen) begin
    quiet_periods <= quiet_periods_now;
  end
end

// a negative limit lets core_clk stop
always @* begin
  if ((QUIET_PERIODS_MAX >= 0) && hclk_edge && hclk_seen) begin
    assume (quiet_periods_now <= QUIET_PERIODS_MAX);
  end
end

endmodule
