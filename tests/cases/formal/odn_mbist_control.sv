module odn_mbist_control (
  input       core_clk,
  input       core_reset,
  input       tap_update,
  input [4:0] tap_update_value,
  input       tap_clear,
  input [4:0] tap_resolve_new,
  input       grant,
  input [7:0] bank_mismatch
);

localparam [2:0] IDLE = 3'd0;

reg [4:0]      tap_register;
reg [4:1][4:0] tap_history;
reg [1:0]      quiet_edges = 2'd2;
reg [2:0]      edges = 3'd0;
reg [2:0]      state_last;
reg            all_banks_last;
reg [2:0]      bank_last;

wire [4:0] control;
wire       request;
wire       active;
wire [7:0] bank_enable;
wire       bank_write;
wire [7:0] bank_address;
wire       bank_data_one;
wire       bank_compare;
wire       status_grant;
wire       status_done;
wire       status_busy;
wire [7:0] status_tested;
wire [7:0] status_fail;

// tap register
// an update comes at least three tck cycles of 20 ns, so three core_clk edges,
// after the last update or clear
// trst_n can clear the register on any edge, also the one right after an
// update, and wins over an update on the same edge
wire       tap_change = tap_update | tap_clear;
wire [4:0] tap_new = tap_clear ? 5'd0 : tap_update_value;

always_comb begin
  if (tap_update) begin
    assume (quiet_edges == 2'd2);
  end
end

always @(posedge core_clk) begin
  if (tap_change) begin
    tap_register <= tap_new;
    quiet_edges <= 2'd0;
  end else if (quiet_edges != 2'd2) begin
    quiet_edges <= quiet_edges + 2'd1;
  end
  tap_history <= {tap_history[3:1], tap_register};
  if (edges != 3'd5) begin
    edges <= edges + 3'd1;
  end
  state_last <= u_design.state;
  all_banks_last <= u_design.all_banks;
  bank_last <= u_design.bank;
end

// crossing into core_clk
// each bit sampled on the edge of a change takes the old or the new value, as
// tap_resolve_new picks
// the model leaves out a clear so soon after an update that one sample mixes
// old, new and cleared bits, two flops that sample one bit on one edge and
// resolve apart, and metastability that lasts to the next edge
assign control = tap_change ? (tap_new & tap_resolve_new) | (tap_register & ~tap_resolve_new) : tap_register;

odn_mbist u_design (
  .core_clk      (core_clk),
  .core_reset    (core_reset),
  .ctrl_enable   (control[0]),
  .ctrl_all      (control[1]),
  .ctrl_bank     (control[4:2]),
  .request       (request),
  .grant         (grant),
  .active        (active),
  .bank_enable   (bank_enable),
  .bank_write    (bank_write),
  .bank_address  (bank_address),
  .bank_data_one (bank_data_one),
  .bank_compare  (bank_compare),
  .bank_mismatch (bank_mismatch),
  .status_grant  (status_grant),
  .status_done   (status_done),
  .status_busy   (status_busy),
  .status_tested (status_tested),
  .status_fail   (status_fail)
);

// choice at the start
// the choice must be that of the value held after the fourth edge back, with
// ENABLE set, because the middle one of the three equal samples behind a start
// is a clean sample of that value, or the first one is when an update falls on
// the middle edge
// the check begins on the fifth edge, when no sample comes from the initial state
function automatic [3:0] choice_of(input [4:0] value);
  choice_of = {value[1], value[1] ? 3'd0 : value[4:2]};
endfunction

wire [4:0] value_held = tap_history[4];
wire [3:0] choice = {u_design.all_banks, u_design.bank};
wire       start_seen = edges == 3'd5 && state_last == IDLE && u_design.state != IDLE;

always_comb begin
  if (start_seen) begin
    assert (value_held[0] && choice == choice_of(value_held));
  end
end

// choice kept during the test
always_comb begin
  if (edges != 3'd0 && state_last != IDLE) begin
    assert (u_design.all_banks == all_banks_last);
    assert (u_design.bank == bank_last || (all_banks_last && u_design.bank == bank_last + 3'd1));
  end
end

endmodule
