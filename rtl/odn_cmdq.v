module odn_cmdq (
  input        clk,
  input        reset,
  input        ready_reset,
  input        scan_mode,
  input        cmd_valid,
  output       cmd_ready,
  input  [6:0] cmd_a_index,
  input  [4:0] cmd_b_index,
  input        hold,
  input        cfg_hold,
  input        pop,
  output       push,
  output       pending,
  output [6:0] head_a_index,
  output [4:0] head_b_index
);

reg         accepted;
reg         ready_if_accepted;
reg         ready_if_idle;
reg  [1:0]  write_pointer;
reg  [1:0]  read_pointer;
reg  [2:0]  count;
wire        accept;
wire [1:0]  write_slot;
wire [2:0]  held;
wire [2:0]  kept;
wire [11:0] entry [0:3];
wire [11:0] head;

// a command is stored at the accepting edge and counted one edge later
assign accept = cmd_valid & cmd_ready;
assign push = accepted;
assign write_slot = write_pointer + {1'b0, accepted};
assign held = count + {2'b00, accepted};
assign kept = held - {2'b00, pop};
assign pending = held != 3'd0;

// queue pointers
always @(posedge clk) begin
  if (reset) begin
    accepted <= 1'b0;
    write_pointer <= 2'd0;
    read_pointer <= 2'd0;
    count <= 3'd0;
  end else begin
    accepted <= accept;
    write_pointer <= write_slot;
    read_pointer <= read_pointer + {1'b0, pop};
    count <= kept;
  end
end

// ready one edge ahead of the queue reset
// the late handshake only selects between two registered values after the
// edge, so it stays out of the queue state logic
always @(posedge clk) begin
  if (ready_reset) begin
    ready_if_accepted <= 1'b0;
    ready_if_idle <= 1'b0;
  end else begin
    ready_if_accepted <= ~hold & ~cfg_hold & (kept != 3'd3);
    ready_if_idle <= ~hold & ~cfg_hold & (kept != 3'd4);
  end
end

assign cmd_ready = accepted ? ready_if_accepted : ready_if_idle;

// command storage, a clock gate an entry so that the port reaches only its
// enable
genvar slot;
generate
  for (slot = 0; slot < 4; slot = slot + 1) begin : g_entry
    localparam [1:0] SLOT = slot;
    reg  [11:0] command;
    wire        entry_clk;

    odn_clock_gate u_entry_gate (
      .clk(clk),
      .enable(accept & (write_slot == SLOT)),
      .test_enable(scan_mode),
      .gated_clk(entry_clk)
    );

    always @(posedge entry_clk) begin
      command <= {cmd_a_index, cmd_b_index};
    end

    assign entry[slot] = command;
  end
endgenerate

assign head = entry[read_pointer];
assign head_a_index = head[11:5];
assign head_b_index = head[4:0];

endmodule
