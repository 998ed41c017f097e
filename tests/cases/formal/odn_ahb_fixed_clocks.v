module odn_ahb_fixed_clocks (
  input hclk,
  input core_clk
);

reg first = 1'b1;
reg hclk_last;

always @($global_clock) begin
  first <= 1'b0;
  hclk_last <= hclk;
end

// one waveform within the clock ratio of the environment, core_clk at the
// hclk period and rising halfway between two hclk edges
always @* begin
  if (!first) begin
    assume (hclk != hclk_last);
    assume (core_clk != hclk);
  end
end

endmodule
