`include "odn_params.vh"

module odn_seq (
  input              clk,
  input              reset,
  input              write_push,
  input              write_ready,
  input      [9:0]   write_address,
  input      [1:0]   write_enable,
  input      [255:0] write_data,
  output             write_pop,
  input              command_push,
  input              command_ready,
  input              command_pending,
  input      [6:0]   command_a_index,
  input      [4:0]   command_b_index,
  output             command_pop,
  output             port_hold,
  input      [63:0]  cfg_a_base,
  input      [63:0]  cfg_b_base,
  output reg         cfg_idle,
  input      [7:0]   fill_credit,
  input              mbist_request,
  output reg         mbist_grant,
  output reg [7:0]   bank_enable,
  output reg         bank_write,
  output     [63:0]  bank_address,
  output reg [127:0] bank_write_data,
  output reg [4:0]   read_slot
);

localparam DEPTH = `ODN_STAGE_DEPTH;
localparam CREDIT_WIDTH = (DEPTH > 3) ? 3 : 2;
localparam [CREDIT_WIDTH-1:0] CREDIT_RESET = DEPTH;
// bank input, SRAM, read, bus and repeater stages
localparam [2:0] READ_DRAIN = 3'd5;
// 12 cycles after the last credit, every tile has finished its last drain and output register
localparam [3:0] CREDIT_DRAIN = 4'd12;

reg  [5:0] order;
reg  [2:0] order_count;
reg        low_done;
reg  [7:0] credit_return;
reg  [2:0] read_quiet;
reg  [3:0] credit_quiet;
wire [5:0] order_next;
wire [5:0] order_shifted;
wire [2:0] order_base;
wire [2:0] command_place;
wire       order_pop;
wire       write_enter;
wire       head_valid;
wire       head_command;
wire       head_write;
wire       next_free;
wire [4:0] slot_next;
wire [7:0] credit_nonzero;
wire [7:0] credit_full;
wire       credits_ready;
wire       start;
wire       write_issue;
wire       low_pending;
wire       issue_low;
wire       issue_high;
wire       issue_word;
wire [7:0] write_bank;
wire       drained;

// order queue, 1 marks a command
// items join one edge after their port accepted them, and a beat that meets
// an empty queue is served from its port's register in that cycle
assign head_valid = order_count != 3'd0;
assign head_command = head_valid & order[0];
assign head_write = head_valid ? ~order[0] : write_push;
assign order_pop = start | (write_pop & head_valid);
assign write_enter = write_push & (head_valid | ~write_pop);
assign order_base = order_count - {2'b00, order_pop};
assign command_place = order_base + {2'b00, write_enter};
assign order_shifted = order_pop ? {1'b0, order[5:1]} : order;

genvar place;
generate
  for (place = 0; place < 6; place = place + 1) begin : g_order
    assign order_next[place] = (command_push & (command_place == place)) | (~(write_enter & (order_base == place)) & order_shifted[place]);
  end
endgenerate

always @(posedge clk) begin
  if (reset) begin
    order_count <= 3'd0;
  end else begin
    order_count <= command_place + {2'b00, command_push};
  end
end

always @(posedge clk) begin
  order <= order_next;
end

// frame start, one cycle ahead of the bank input registers
// a credit still in the return register already counts, so the slot-0
// addresses reach the banks two cycles after fill_credit
assign next_free = ~|read_slot[3:0];
assign credits_ready = &(credit_nonzero | credit_return);
assign start = next_free & head_command & credits_ready;
assign slot_next = {read_slot[3:0], start};
assign command_pop = start;

// write words in free cycles
assign write_issue = next_free & head_write;
assign low_pending = write_enable[0] & ~low_done;
assign issue_low = write_issue & low_pending;
assign issue_high = write_issue & ~low_pending & write_enable[1];
assign issue_word = issue_low | issue_high;
assign write_pop = write_issue & ~(low_pending & write_enable[1]);
assign write_bank = 8'd1 << write_address[9:7];

always @(posedge clk) begin
  if (reset) begin
    low_done <= 1'b0;
  end else if (write_pop) begin
    low_done <= 1'b0;
  end else if (issue_low) begin
    low_done <= 1'b1;
  end
end

// bank access registers
always @(posedge clk) begin
  if (reset) begin
    read_slot <= 5'd0;
    bank_enable <= 8'd0;
    bank_write <= 1'b0;
  end else begin
    read_slot <= slot_next;
    bank_enable <= (|slot_next) ? 8'hff : (write_bank & {8{issue_word}});
    bank_write <= issue_word;
  end
end

always @(posedge clk) begin
  bank_write_data <= low_pending ? write_data[127:0] : write_data[255:128];
end

genvar bank;
generate
  for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
    localparam integer A_SLOT = bank % 4;
    reg  [7:0] precompute_a;
    reg  [7:0] precompute_b;
    reg  [7:0] next_b;
    reg  [7:0] address;
    wire [7:0] a_source;
    wire [7:0] b_source;
    wire       a_read;
    wire       b_read;

    // the head command's addresses are kept ready, so a frame start needs no
    // adder, and they need no valid flag because a command joins the order
    // queue at the edge that loads its sums and the head moves on four cycles
    // before the next start can come
    always @(posedge clk) begin
      precompute_a <= cfg_a_base[8*bank+7:8*bank] + {1'b0, command_a_index};
      precompute_b <= cfg_b_base[8*bank+7:8*bank] + {1'b0, command_b_index, 2'b00};
    end

    assign a_read = slot_next[A_SLOT];
    assign b_read = (|slot_next) & ~a_read;
    assign b_source = start ? precompute_b : next_b;

    always @(posedge clk) begin
      next_b <= b_source + {7'd0, b_read};
    end

    if (A_SLOT == 0) begin : g_first
      assign a_source = precompute_a;
    end else begin : g_held
      reg [7:0] frame_a;
      always @(posedge clk) begin
        if (start) begin
          frame_a <= precompute_a;
        end
      end
      assign a_source = frame_a;
    end

    always @(posedge clk) begin
      if (a_read) begin
        address <= a_source;
      end else if (b_read) begin
        address <= b_source;
      end else begin
        address <= {write_address[6:0], ~low_pending};
      end
    end

    assign bank_address[8*bank+7:8*bank] = address;
  end
endgenerate

// tile credits
always @(posedge clk) begin
  if (reset) begin
    credit_return <= 8'd0;
  end else begin
    credit_return <= fill_credit;
  end
end

genvar tile;
generate
  for (tile = 0; tile < 8; tile = tile + 1) begin : g_credit
    reg  [CREDIT_WIDTH-1:0] count;
    reg                     nonzero;
    wire [CREDIT_WIDTH-1:0] count_next;

    assign count_next = count + {{(CREDIT_WIDTH-1){1'b0}}, credit_return[tile]} - {{(CREDIT_WIDTH-1){1'b0}}, start};

    always @(posedge clk) begin
      if (reset) begin
        count <= CREDIT_RESET;
        nonzero <= 1'b1;
      end else begin
        count <= count_next;
        nonzero <= count_next != {CREDIT_WIDTH{1'b0}};
      end
    end

    assign credit_nonzero[tile] = nonzero;
    assign credit_full[tile] = count == CREDIT_RESET;
  end
endgenerate

// drain timers
always @(posedge clk) begin
  if (reset) begin
    read_quiet <= READ_DRAIN;
  end else if (|read_slot) begin
    read_quiet <= 3'd0;
  end else if (read_quiet != READ_DRAIN) begin
    read_quiet <= read_quiet + 3'd1;
  end
end

always @(posedge clk) begin
  if (reset) begin
    credit_quiet <= CREDIT_DRAIN;
  end else if (|credit_return) begin
    credit_quiet <= 4'd0;
  end else if (credit_quiet != CREDIT_DRAIN) begin
    credit_quiet <= credit_quiet + 4'd1;
  end
end

// configuration handover
always @(posedge clk) begin
  if (reset) begin
    cfg_idle <= 1'b0;
  end else begin
    cfg_idle <= ~command_ready & ~command_pending & (&credit_full) & (credit_quiet == CREDIT_DRAIN);
  end
end

// memory BIST handover
// a beat or command accepted on the last edge is not yet in the order queue
assign drained = ~write_ready & ~command_ready & ~write_push & ~command_push & ~head_valid & ~|read_slot & (read_quiet == READ_DRAIN);
assign port_hold = mbist_request | mbist_grant;

always @(posedge clk) begin
  if (reset) begin
    mbist_grant <= 1'b0;
  end else begin
    mbist_grant <= mbist_request & (mbist_grant | drained);
  end
end

endmodule
