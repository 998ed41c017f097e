module odn_wrport (
  input          clk,
  input          reset,
  input          ready_reset,
  input          scan_mode,
  input          wr_valid,
  output         wr_ready,
  input  [9:0]   wr_addr,
  input  [1:0]   wr_word_en,
  input  [255:0] wr_data,
  input          hold,
  input          pop,
  output         push,
  output [9:0]   head_address,
  output [1:0]   head_enable,
  output [255:0] head_data
);

reg         accepted;
reg         ready_if_accepted;
reg         ready_if_idle;
reg         write_pointer;
reg         read_pointer;
reg [1:0]   count;
reg [267:0] beat_0;
reg [267:0] beat_1;
wire        accept;
wire        write_slot;
wire [1:0]  held;
wire [1:0]  kept;
wire        beat_clk_0;
wire        beat_clk_1;
wire [267:0] head;

// a beat is stored at the accepting edge and counted one edge later
assign accept = wr_valid & wr_ready;
assign push = accepted;
assign write_slot = write_pointer ^ accepted;
assign held = count + {1'b0, accepted};
assign kept = held - {1'b0, pop};

// buffer pointers
always @(posedge clk) begin
  if (reset) begin
    accepted <= 1'b0;
    write_pointer <= 1'b0;
    read_pointer <= 1'b0;
    count <= 2'd0;
  end else begin
    accepted <= accept;
    write_pointer <= write_slot;
    read_pointer <= read_pointer ^ pop;
    count <= kept;
  end
end

// ready one edge ahead of the buffer reset
// the late handshake only selects between two registered values after the
// edge, so it stays out of the buffer state logic
always @(posedge clk) begin
  if (ready_reset) begin
    ready_if_accepted <= 1'b0;
    ready_if_idle <= 1'b0;
  end else begin
    ready_if_accepted <= ~hold & (kept == 2'd0);
    ready_if_idle <= ~hold & (kept != 2'd2);
  end
end

assign wr_ready = accepted ? ready_if_accepted : ready_if_idle;

// beat storage
odn_clock_gate u_beat_gate_0 (
  .clk(clk),
  .enable(accept & ~write_slot),
  .test_enable(scan_mode),
  .gated_clk(beat_clk_0)
);

odn_clock_gate u_beat_gate_1 (
  .clk(clk),
  .enable(accept & write_slot),
  .test_enable(scan_mode),
  .gated_clk(beat_clk_1)
);

always @(posedge beat_clk_0) begin
  beat_0 <= {wr_addr, wr_word_en, wr_data};
end

always @(posedge beat_clk_1) begin
  beat_1 <= {wr_addr, wr_word_en, wr_data};
end

assign head = read_pointer ? beat_1 : beat_0;
assign head_address = head[267:258];
assign head_enable = head[257:256];
assign head_data = head[255:0];

endmodule
