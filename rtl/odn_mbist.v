module odn_mbist (
  input            core_clk,
  input            core_reset,
  input            ctrl_enable,
  input            ctrl_all,
  input      [2:0] ctrl_bank,
  output reg       request,
  input            grant,
  output reg       active,
  output reg [7:0] bank_enable,
  output reg       bank_write,
  output reg [7:0] bank_address,
  output reg       bank_data_one,
  output reg       bank_compare,
  input      [7:0] bank_mismatch,
  output           status_grant,
  output reg       status_done,
  output reg       status_busy,
  output reg [7:0] status_tested,
  output reg [7:0] status_fail
);

localparam [2:0] IDLE       = 3'd0;
localparam [2:0] WAIT_GRANT = 3'd1;
localparam [2:0] RUN        = 3'd2;
localparam [2:0] DRAIN      = 3'd3;
localparam [2:0] FINISHED   = 3'd4;

wire [4:0] control_sync;
wire       enable_sync;
reg  [4:0] control_last;
reg  [4:0] control_before;
reg  [2:0] state;
reg        all_banks;
reg  [2:0] bank;
reg  [3:0] step;
reg  [7:0] address;
reg  [2:0] compare_delay;
reg  [4:0] settle_count;

// a test starts only when the synchronised control has held one value for
// three edges, so its bank choice is never a mixture of two updates. trst_n
// can clear the register right after an update, which puts two changes on
// consecutive edges
odn_sync #(
  .WIDTH (5)
) u_control_sync (
  .clk      (core_clk),
  .data_in  ({ctrl_bank, ctrl_all, ctrl_enable}),
  .data_out (control_sync)
);

always @(posedge core_clk) begin
  control_last <= control_sync;
  control_before <= control_last;
end

assign enable_sync = control_sync[0];

// march b steps
reg       step_write;
reg       step_one;
reg       element_last;
reg [3:0] element_first;

always @(*) begin
  case (step)
    4'd0:    {step_write, step_one, element_last, element_first} = {3'b101, 4'd0};
    4'd1:    {step_write, step_one, element_last, element_first} = {3'b000, 4'd1};
    4'd2:    {step_write, step_one, element_last, element_first} = {3'b110, 4'd1};
    4'd3:    {step_write, step_one, element_last, element_first} = {3'b010, 4'd1};
    4'd4:    {step_write, step_one, element_last, element_first} = {3'b100, 4'd1};
    4'd5:    {step_write, step_one, element_last, element_first} = {3'b000, 4'd1};
    4'd6:    {step_write, step_one, element_last, element_first} = {3'b111, 4'd1};
    4'd7:    {step_write, step_one, element_last, element_first} = {3'b010, 4'd7};
    4'd8:    {step_write, step_one, element_last, element_first} = {3'b100, 4'd7};
    4'd9:    {step_write, step_one, element_last, element_first} = {3'b111, 4'd7};
    4'd10:   {step_write, step_one, element_last, element_first} = {3'b010, 4'd10};
    4'd11:   {step_write, step_one, element_last, element_first} = {3'b110, 4'd10};
    4'd12:   {step_write, step_one, element_last, element_first} = {3'b101, 4'd10};
    4'd13:   {step_write, step_one, element_last, element_first} = {3'b000, 4'd13};
    4'd14:   {step_write, step_one, element_last, element_first} = {3'b110, 4'd13};
    default: {step_write, step_one, element_last, element_first} = {3'b101, 4'd13};
  endcase
end

wire step_down = step > 4'd9;
wire next_element_down = (step == 4'd9) | (step == 4'd12);
wire address_last = step_down ? (address == 8'd0) : (address == 8'd255);
wire bank_last = (step == 4'd15) & address_last;
wire drain_last = step == 4'd3;
wire next_bank = all_banks & (bank != 3'd7);
wire stop = core_reset | ~enable_sync;
wire control_steady = (control_sync == control_last) & (control_last == control_before);
wire start = (state == IDLE) & enable_sync & control_steady;
wire issue = (state == RUN) & ~stop;

// handover and sequence
always @(posedge core_clk) begin
  if (stop) begin
    state <= IDLE;
  end else begin
    case (state)
      IDLE: begin
        if (start) begin
          state <= WAIT_GRANT;
        end
      end
      WAIT_GRANT: begin
        if (grant) begin
          state <= RUN;
        end
      end
      RUN: begin
        if (bank_last) begin
          state <= DRAIN;
        end
      end
      DRAIN: begin
        if (drain_last) begin
          state <= next_bank ? RUN : FINISHED;
        end
      end
      default: begin
        state <= FINISHED;
      end
    endcase
  end
end

// the banks stay requested for one cycle after active falls, so the bank
// input mux is back on the sequencer before it resumes
always @(posedge core_clk) begin
  if (core_reset) begin
    request <= 1'b0;
  end else if (!enable_sync) begin
    request <= active;
  end else if (start) begin
    request <= 1'b1;
  end
end

always @(posedge core_clk) begin
  if (stop) begin
    active <= 1'b0;
  end else if (state == WAIT_GRANT && grant) begin
    active <= 1'b1;
  end
end

always @(posedge core_clk) begin
  if (stop) begin
    status_busy <= 1'b0;
  end else if (state == WAIT_GRANT && grant) begin
    status_busy <= 1'b1;
  end else if (state == DRAIN && drain_last && !next_bank) begin
    status_busy <= 1'b0;
  end
end

always @(posedge core_clk) begin
  if (start) begin
    all_banks <= control_sync[1];
    bank <= control_sync[1] ? 3'd0 : control_sync[4:2];
  end else if (state == DRAIN && drain_last && next_bank) begin
    bank <= bank + 3'd1;
  end
end

// step and address
// after the last step of a bank, step counts the cycles until the last
// compare has come back
always @(posedge core_clk) begin
  if (state == IDLE || (state == DRAIN && drain_last)) begin
    step <= 4'd0;
    address <= 8'd0;
  end else if (state == DRAIN) begin
    step <= step + 4'd1;
  end else if (state == RUN) begin
    if (element_last && address_last) begin
      step <= step + 4'd1;
      address <= {8{next_element_down}};
    end else if (element_last) begin
      step <= element_first;
      address <= step_down ? address - 8'd1 : address + 8'd1;
    end else begin
      step <= step + 4'd1;
    end
  end
end

// bank access
always @(posedge core_clk) begin
  bank_enable <= issue ? (8'd1 << bank) : 8'd0;
  bank_compare <= issue & ~step_write;
  bank_write <= step_write;
  bank_address <= address;
  bank_data_one <= step_one;
end

// results
always @(posedge core_clk) begin
  compare_delay <= {compare_delay[1:0], bank_compare};
end

wire mismatch_seen = compare_delay[2] & bank_mismatch[bank];

always @(posedge core_clk) begin
  if (core_reset || start) begin
    status_tested <= 8'd0;
    status_fail <= 8'd0;
    status_done <= 1'b0;
    settle_count <= 5'd0;
  end else begin
    if (mismatch_seen) begin
      status_fail[bank] <= 1'b1;
    end
    if (state == DRAIN && drain_last) begin
      status_tested[bank] <= 1'b1;
    end
    if (state == FINISHED && !status_done) begin
      settle_count <= settle_count + 5'd1;
      status_done <= settle_count == 5'd31;
    end
  end
end

assign status_grant = grant;

endmodule
