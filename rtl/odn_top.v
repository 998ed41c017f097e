module odn_top (
  input           core_clk,
  input           hclk,
  input           tck,
  input           core_rst_n,
  input           hreset_n,
  input           trst_n,
  input           wr_valid,
  output          wr_ready,
  input  [9:0]    wr_addr,
  input  [1:0]    wr_word_en,
  input  [255:0]  wr_data,
  input           cmd_valid,
  output          cmd_ready,
  input  [6:0]    cmd_a_index,
  input  [4:0]    cmd_b_index,
  output [4095:0] op_a,
  output [4095:0] op_b,
  output [7:0]    op_valid,
  input           ahb_hsel,
  input  [11:0]   ahb_haddr,
  input  [1:0]    ahb_htrans,
  input           ahb_hwrite,
  input  [2:0]    ahb_hsize,
  input  [2:0]    ahb_hburst,
  input  [3:0]    ahb_hprot,
  input  [31:0]   ahb_hwdata,
  input           ahb_hready,
  output          ahb_hreadyout,
  output          ahb_hresp,
  output [31:0]   ahb_hrdata,
  input           tap_tms,
  input           tap_tdi,
  output          tap_tdo,
  output [7:0]    mon_alert,
  input           scan_en,
  input           scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  [39:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output [39:0]   scan_out
);

wire          core_reset_n_sync;
wire          ready_reset;
reg           core_reset;
reg           tile_reset_n;

wire          write_push;
wire          write_pop;
wire [9:0]    write_address;
wire [1:0]    write_enable;
wire [255:0]  write_data;
wire          command_push;
wire          command_pop;
wire          command_pending;
wire [6:0]    command_a_index;
wire [4:0]    command_b_index;
wire          port_hold;

wire          cfg_hold;
wire          cfg_idle;
wire [1:0]    cfg_schedule;
wire          cfg_a_transposed;
wire          cfg_b_transposed;
wire          cfg_fp8;
wire [63:0]   cfg_a_base;
wire [63:0]   cfg_b_base;

wire          mbist_ctrl_enable;
wire          mbist_ctrl_all;
wire [2:0]    mbist_ctrl_bank;
wire          mbist_request;
wire          mbist_grant;
wire          mbist_active;
wire [7:0]    mbist_bank_enable;
wire          mbist_bank_write;
wire [7:0]    mbist_bank_address;
wire          mbist_bank_data_one;
wire          mbist_bank_compare;
wire [7:0]    mbist_bank_mismatch;
wire          status_grant;
wire          status_done;
wire          status_busy;
wire [7:0]    status_tested;
wire [7:0]    status_fail;

wire [7:0]    bank_enable;
wire          bank_write;
wire [63:0]   bank_address;
wire [127:0]  bank_write_data;
wire [1023:0] bank_read_data;
wire [4:0]    read_slot;

wire [7:0]    fill_a_valid;
wire [15:0]   fill_a_index;
wire [1023:0] fill_a_data;
wire [7:0]    fill_b_valid;
wire [15:0]   fill_b_index;
wire [1023:0] fill_b_data;
wire [7:0]    fill_credit;

// core reset stages
odn_reset_sync u_core_reset_sync (
  .clk(core_clk),
  .reset_n_in(core_rst_n),
  .scan_mode(scan_mode),
  .reset_n_out(core_reset_n_sync)
);

assign ready_reset = ~core_reset_n_sync;

always @(posedge core_clk) begin
  core_reset <= ready_reset;
  tile_reset_n <= ~core_reset;
end

// write and command ports
odn_wrport u_wrport (
  .clk(core_clk),
  .reset(core_reset),
  .ready_reset(ready_reset),
  .scan_mode(scan_mode),
  .wr_valid(wr_valid),
  .wr_ready(wr_ready),
  .wr_addr(wr_addr),
  .wr_word_en(wr_word_en),
  .wr_data(wr_data),
  .hold(port_hold),
  .pop(write_pop),
  .push(write_push),
  .head_address(write_address),
  .head_enable(write_enable),
  .head_data(write_data)
);

odn_cmdq u_cmdq (
  .clk(core_clk),
  .reset(core_reset),
  .ready_reset(ready_reset),
  .scan_mode(scan_mode),
  .cmd_valid(cmd_valid),
  .cmd_ready(cmd_ready),
  .cmd_a_index(cmd_a_index),
  .cmd_b_index(cmd_b_index),
  .hold(port_hold),
  .cfg_hold(cfg_hold),
  .pop(command_pop),
  .push(command_push),
  .pending(command_pending),
  .head_a_index(command_a_index),
  .head_b_index(command_b_index)
);

// sequencer
odn_seq u_seq (
  .clk(core_clk),
  .reset(core_reset),
  .write_push(write_push),
  .write_ready(wr_ready),
  .write_address(write_address),
  .write_enable(write_enable),
  .write_data(write_data),
  .write_pop(write_pop),
  .command_push(command_push),
  .command_ready(cmd_ready),
  .command_pending(command_pending),
  .command_a_index(command_a_index),
  .command_b_index(command_b_index),
  .command_pop(command_pop),
  .port_hold(port_hold),
  .cfg_a_base(cfg_a_base),
  .cfg_b_base(cfg_b_base),
  .cfg_idle(cfg_idle),
  .fill_credit(fill_credit),
  .mbist_request(mbist_request),
  .mbist_grant(mbist_grant),
  .bank_enable(bank_enable),
  .bank_write(bank_write),
  .bank_address(bank_address),
  .bank_write_data(bank_write_data),
  .read_slot(read_slot)
);

// register banks
genvar bank;
generate
  for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
    odn_bank u_bank (
      .clk(core_clk),
      .reset(core_reset),
      .scan_mode(scan_mode),
      .func_enable(bank_enable[bank]),
      .func_write(bank_write),
      .func_address(bank_address[8*bank+7:8*bank]),
      .write_data(bank_write_data),
      .mbist_active(mbist_active),
      .mbist_enable(mbist_bank_enable[bank]),
      .mbist_write(mbist_bank_write),
      .mbist_data_one(mbist_bank_data_one),
      .mbist_compare(mbist_bank_compare),
      .mbist_address(mbist_bank_address),
      .read_data(bank_read_data[128*bank+127:128*bank]),
      .mbist_mismatch(mbist_bank_mismatch[bank])
    );
  end
endgenerate

// fill network
odn_fill u_fill (
  .clk(core_clk),
  .reset(core_reset),
  .scan_mode(scan_mode),
  .read_slot(read_slot),
  .read_data(bank_read_data),
  .fill_a_valid(fill_a_valid),
  .fill_a_index(fill_a_index),
  .fill_a_data(fill_a_data),
  .fill_b_valid(fill_b_valid),
  .fill_b_index(fill_b_index),
  .fill_b_data(fill_b_data)
);

// tiles
genvar tile;
generate
  for (tile = 0; tile < 8; tile = tile + 1) begin : g_tile
    odn_tile u_tile (
      .core_clk(core_clk),
      .core_rst_n(tile_reset_n),
      .fill_a_valid(fill_a_valid[tile]),
      .fill_a_index(fill_a_index[2*tile+1:2*tile]),
      .fill_a_data(fill_a_data[128*tile+127:128*tile]),
      .fill_b_valid(fill_b_valid[tile]),
      .fill_b_index(fill_b_index[2*tile+1:2*tile]),
      .fill_b_data(fill_b_data[128*tile+127:128*tile]),
      .fill_credit(fill_credit[tile]),
      .cfg_schedule(cfg_schedule),
      .cfg_a_transposed(cfg_a_transposed),
      .cfg_b_transposed(cfg_b_transposed),
      .cfg_fp8(cfg_fp8),
      .op_a(op_a[512*tile+511:512*tile]),
      .op_b(op_b[512*tile+511:512*tile]),
      .op_valid(op_valid[tile]),
      .mon_alert(mon_alert[tile]),
      .scan_en(scan_en),
      .scan_mode(scan_mode),
      .scan_in(scan_in[4*tile+3:4*tile]),
      .scan_out(scan_out[4*tile+3:4*tile])
    );
  end
endgenerate

// top chains are stitched in the layout
assign scan_out[39:32] = 8'd0;

// configuration
odn_ahb u_ahb (
  .hclk(hclk),
  .hreset_n(hreset_n),
  .core_clk(core_clk),
  .core_reset(core_reset),
  .scan_mode(scan_mode),
  .ahb_hsel(ahb_hsel),
  .ahb_haddr(ahb_haddr),
  .ahb_htrans(ahb_htrans),
  .ahb_hwrite(ahb_hwrite),
  .ahb_hsize(ahb_hsize),
  .ahb_hburst(ahb_hburst),
  .ahb_hprot(ahb_hprot),
  .ahb_hwdata(ahb_hwdata),
  .ahb_hready(ahb_hready),
  .ahb_hreadyout(ahb_hreadyout),
  .ahb_hresp(ahb_hresp),
  .ahb_hrdata(ahb_hrdata),
  .cfg_hold(cfg_hold),
  .cfg_idle(cfg_idle),
  .cfg_schedule(cfg_schedule),
  .cfg_a_transposed(cfg_a_transposed),
  .cfg_b_transposed(cfg_b_transposed),
  .cfg_fp8(cfg_fp8),
  .cfg_a_base(cfg_a_base),
  .cfg_b_base(cfg_b_base)
);

// memory BIST
odn_tap u_tap (
  .tck(tck),
  .trst_n(trst_n),
  .tap_tms(tap_tms),
  .tap_tdi(tap_tdi),
  .tap_tdo(tap_tdo),
  .mbist_enable(mbist_ctrl_enable),
  .mbist_all(mbist_ctrl_all),
  .mbist_bank(mbist_ctrl_bank),
  .status_grant(status_grant),
  .status_done(status_done),
  .status_busy(status_busy),
  .status_tested(status_tested),
  .status_fail(status_fail)
);

odn_mbist u_mbist (
  .core_clk(core_clk),
  .core_reset(core_reset),
  .ctrl_enable(mbist_ctrl_enable),
  .ctrl_all(mbist_ctrl_all),
  .ctrl_bank(mbist_ctrl_bank),
  .request(mbist_request),
  .grant(mbist_grant),
  .active(mbist_active),
  .bank_enable(mbist_bank_enable),
  .bank_write(mbist_bank_write),
  .bank_address(mbist_bank_address),
  .bank_data_one(mbist_bank_data_one),
  .bank_compare(mbist_bank_compare),
  .bank_mismatch(mbist_bank_mismatch),
  .status_grant(status_grant),
  .status_done(status_done),
  .status_busy(status_busy),
  .status_tested(status_tested),
  .status_fail(status_fail)
);

endmodule
