module odn_ahb (
  input             hclk,
  input             hreset_n,
  input             core_clk,
  input             core_reset,
  input             scan_mode,
  input             ahb_hsel,
  input      [11:0] ahb_haddr,
  // verilator lint_off UNUSEDSIGNAL
  input      [1:0]  ahb_htrans,
  input             ahb_hwrite,
  input      [2:0]  ahb_hsize,
  input      [2:0]  ahb_hburst,
  input      [3:0]  ahb_hprot,
  input      [31:0] ahb_hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input             ahb_hready,
  output            ahb_hreadyout,
  output            ahb_hresp,
  output     [31:0] ahb_hrdata,
  output reg        cfg_hold,
  input             cfg_idle,
  output reg [1:0]  cfg_schedule,
  output reg        cfg_a_transposed,
  output reg        cfg_b_transposed,
  output reg        cfg_fp8,
  output reg [63:0] cfg_a_base,
  output reg [63:0] cfg_b_base
);

localparam [31:0] BLOCK_ID = 32'h0D0E0001;

wire       reset_sync_n;
wire       ready_reset;
reg        bus_reset;

reg        error_first;
reg        error_second;
reg        write_phase;
reg        data_base;
reg  [3:0] data_index;

reg  [1:0]  schedule;
reg         a_transposed;
reg         b_transposed;
reg         fp8;
reg  [63:0] a_base;
reg  [63:0] b_base;

reg         pending;
reg         request;
reg         busy;
reg  [1:0]  snapshot_schedule;
reg         snapshot_a_transposed;
reg         snapshot_b_transposed;
reg         snapshot_fp8;
reg  [63:0] snapshot_a_base;
reg  [63:0] snapshot_b_base;
wire        acknowledge_sync;
wire        load_needed_sync;

wire        request_sync;
wire        busy_sync;
reg         acknowledge;
reg         load_needed;
reg         cfg_held;

// bus reset stages
odn_reset_sync u_reset_sync (
  .clk         (hclk),
  .reset_n_in  (hreset_n),
  .scan_mode   (scan_mode),
  .reset_n_out (reset_sync_n)
);

// the address phase is judged on the stage one edge ahead of the registers'
// reset, so a transfer accepted before reset always completes before it
assign ready_reset = ~reset_sync_n;

always @(posedge hclk) begin
  bus_reset <= ready_reset;
end

// address phase
wire address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;
wire word_access = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);
wire select_control = ahb_haddr[11:2] == 10'd0;
wire select_read_only = (ahb_haddr[11:2] == 10'd1) | (ahb_haddr[11:2] == 10'd2);
wire select_base = ahb_haddr[11:6] == 6'b000100;
wire access_legal = word_access & (select_control | select_base | (select_read_only & ~ahb_hwrite));
wire access_accept = address_phase & ~ready_reset & access_legal;
wire access_error = address_phase & (ready_reset | ~access_legal);
wire write_accept = access_accept & ahb_hwrite;

// data phase
// a schedule of 3 is dropped rather than answered with ERROR, because hwdata
// arrives too late in the data phase to decide the response
wire control_write = write_phase & ~data_base;
wire schedule_write = control_write & (ahb_hwdata[1:0] != 2'b11);
wire a_base_write = write_phase & data_base & ~data_index[3];
wire b_base_write = write_phase & data_base & data_index[3];

assign ahb_hreadyout = ~error_first;
assign ahb_hresp = error_first | error_second;

// the response flops have no reset because in reset their next state follows
// the bus inputs alone, which makes hreadyout known after the first hclk edge
always @(posedge hclk) begin
  error_first <= access_error;
  error_second <= error_first;
  write_phase <= write_accept;
end

always @(posedge hclk) begin
  if (access_accept) begin
    data_base <= select_base;
    data_index <= ahb_haddr[5:2];
  end
end

// registers
integer base_byte;

always @(posedge hclk) begin
  if (bus_reset) begin
    schedule <= 2'd0;
    a_transposed <= 1'b0;
    b_transposed <= 1'b0;
    fp8 <= 1'b0;
    a_base <= 64'd0;
    b_base <= 64'd0;
  end else begin
    if (schedule_write) begin
      schedule <= ahb_hwdata[1:0];
    end
    if (control_write) begin
      a_transposed <= ahb_hwdata[2];
      b_transposed <= ahb_hwdata[3];
      fp8 <= ahb_hwdata[4];
    end
    // constant selects only: Verilator misreads the negative part-select
    // that Yosys writes for a variable one
    for (base_byte = 0; base_byte < 8; base_byte = base_byte + 1) begin
      if (a_base_write & (data_index[2:0] == base_byte[2:0])) begin
        a_base[8*base_byte +: 8] <= ahb_hwdata[7:0];
      end
      if (b_base_write & (data_index[2:0] == base_byte[2:0])) begin
        b_base[8*base_byte +: 8] <= ahb_hwdata[7:0];
      end
    end
  end
end

// read data
wire [7:0] base_value = data_index[3] ? b_base[8*data_index[2:0] +: 8] : a_base[8*data_index[2:0] +: 8];
wire       status_pending = busy | load_needed_sync;

assign ahb_hrdata = data_base ? {24'd0, base_value} :
                    data_index[1] ? BLOCK_ID :
                    data_index[0] ? {31'd0, status_pending} :
                    {27'd0, fp8, b_transposed, a_transposed, schedule};

// load request
// a new snapshot is taken only with request and acknowledge both low and
// never in reset, so the core cannot copy it while it changes
// busy covers a write's address phase too, so it cannot drop for a cycle
// between the acknowledge of one load and the pending flag of the next
wire load_start = ~bus_reset & ~request & ~acknowledge_sync & (pending | load_needed_sync);
wire request_next = ~bus_reset & (load_start | (request & ~acknowledge_sync));
wire pending_next = bus_reset | write_phase | (pending & ~load_start);

always @(posedge hclk) begin
  request <= request_next;
  pending <= pending_next;
  busy <= request_next | pending_next | write_accept;
end

// the snapshot has no reset, so a bus reset in mid-handshake cannot tear
// the copy that the core may be taking
always @(posedge hclk) begin
  if (load_start) begin
    snapshot_schedule <= schedule;
    snapshot_a_transposed <= a_transposed;
    snapshot_b_transposed <= b_transposed;
    snapshot_fp8 <= fp8;
    snapshot_a_base <= a_base;
    snapshot_b_base <= b_base;
  end
end

odn_sync #(
  .WIDTH (2)
) u_acknowledge_sync (
  .clk      (hclk),
  .data_in  ({acknowledge, load_needed}),
  .data_out ({acknowledge_sync, load_needed_sync})
);

// core copy
odn_sync #(
  .WIDTH (2)
) u_request_sync (
  .clk      (core_clk),
  .data_in  ({request, busy}),
  .data_out ({request_sync, busy_sync})
);

// the copy waits until cfg_hold has reached the command port's ready
// registers, so no command is accepted on the edge that loads it
wire load = ~core_reset & request_sync & ~acknowledge & cfg_idle & cfg_held;

always @(posedge core_clk) begin
  if (core_reset) begin
    load_needed <= 1'b1;
    acknowledge <= 1'b0;
    cfg_hold <= 1'b1;
    cfg_held <= 1'b1;
  end else begin
    load_needed <= load_needed & ~load;
    acknowledge <= load | (acknowledge & request_sync);
    cfg_hold <= busy_sync | load_needed;
    cfg_held <= cfg_hold;
  end
end

always @(posedge core_clk) begin
  if (load) begin
    cfg_schedule <= snapshot_schedule;
    cfg_a_transposed <= snapshot_a_transposed;
    cfg_b_transposed <= snapshot_b_transposed;
    cfg_fp8 <= snapshot_fp8;
    cfg_a_base <= snapshot_a_base;
    cfg_b_base <= snapshot_b_base;
  end
end

endmodule
