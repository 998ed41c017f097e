module odn_ahb_environment #(
  parameter HRESET_CYCLES = 8,
  parameter CORE_RESET_CYCLES = 16,
  parameter CORE_EDGES_MIN = 2,
  parameter CORE_EDGES_MAX = 3
) (
  input  hclk,
  input  core_clk,
  input  hreset_n,
  input  core_reset,
  input  scan_mode,
  output first_step
);

reg       first = 1'b1;
reg       hclk_last;
reg       core_clk_last;
reg       hreset_n_last;
reg       core_reset_last;
reg       hclk_seen = 1'b0;
reg       core_clk_seen = 1'b0;
reg [2:0] core_edges = 3'd0;
reg [4:0] hreset_low = 5'd0;
reg [4:0] core_reset_high = 5'd0;

assign first_step = first;

always @($global_clock) begin
  first <= 1'b0;
  hclk_last <= hclk;
  core_clk_last <= core_clk;
  hreset_n_last <= hreset_n;
  core_reset_last <= core_reset;
end

// a flop samples its inputs in the step before its clock edge
wire hclk_edge = hclk & ~hclk_last;
wire core_edge = core_clk & ~core_clk_last;
wire [2:0] core_edges_now = core_edges + core_edge;

// both resets at power-up
always @* begin
  if (first) begin
    assume (!hclk);
    assume (!core_clk);
  end
  if (hclk_edge & ~hclk_seen) begin
    assume (!hreset_n_last);
  end
  if (core_edge & ~core_clk_seen) begin
    assume (core_reset_last);
  end
end

// functional modes only
always @* begin
  assume (!scan_mode);
end

// clock ratio
// an hclk period of 2.0 ns holds two or three core_clk edges at 0.889 ns,
// and a core_clk stretched past 1.0 ns is outside this model
always @* begin
  assume (core_edges_now <= CORE_EDGES_MAX);
  if (hclk_edge & hclk_seen) begin
    assume (core_edges_now >= CORE_EDGES_MIN);
  end
end

always @($global_clock) begin
  if (core_edge) begin
    core_clk_seen <= 1'b1;
  end
  if (hclk_edge) begin
    hclk_seen <= 1'b1;
    core_edges <= 3'd0;
  end else begin
    core_edges <= core_edges_now;
  end
end

// reset lengths in sampled edges
always @* begin
  if (hclk_edge & hreset_n_last & (hreset_low != 5'd0)) begin
    assume (hreset_low >= HRESET_CYCLES);
  end
  if (core_edge & ~core_reset_last & (core_reset_high != 5'd0)) begin
    assume (core_reset_high >= CORE_RESET_CYCLES);
  end
end

always @($global_clock) begin
  if (hclk_edge) begin
    if (hreset_n_last) begin
      hreset_low <= 5'd0;
    end else if (hreset_low != 5'd31) begin
      hreset_low <= hreset_low + 5'd1;
    end
  end
end

always @($global_clock) begin
  if (core_edge) begin
    if (~core_reset_last) begin
      core_reset_high <= 5'd0;
    end else if (core_reset_high != 5'd31) begin
      core_reset_high <= core_reset_high + 5'd1;
    end
  end
end

endmodule
