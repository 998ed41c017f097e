`timescale 1ns/1ps

module odn_top_tb;

  import odn_model::*;

  localparam int MAX_ERRORS = 20;
  localparam realtime HCLK_PERIOD = 2.0;
  localparam realtime TCK_PERIOD = 20.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int HRESET_CYCLES = 8;
  localparam realtime TRST_LENGTH = 10.0;
  localparam realtime LOAD_BOUND = 200.0;

  // handshakes may still complete on the first three edges after core_rst_n falls
  localparam int READY_RESET_EDGES = 4;

  // the tiles' outputs follow the reset 7 edges after core_rst_n falls
  localparam int OUTPUT_RESET_EDGES = 8;
  localparam int RECENT_BEAT_CYCLES = 400;

  typedef struct {
    logic [9:0] address;
    logic [1:0] enable;
    logic [255:0] data;
    longint after_commands;
  } beat_t;

  typedef struct {
    logic [6:0] a_index;
    logic [4:0] b_index;
    longint after_writes;
  } request_t;

  typedef struct {
    logic [9:0] address;
    logic [1:0] enable;
    longint cycle;
  } history_t;

  typedef struct {
    bit select;
    logic [1:0] trans;
    bit write;
    logic [11:0] address;
    logic [2:0] size;
    logic [2:0] burst;
    logic [31:0] wdata;
    int other_waits;
  } transfer_t;

  typedef struct {
    bit error;
    logic [31:0] rdata;
    realtime done;
    bit uncertain;
    bit in_reset;
  } response_t;

  class command_record;
    longint number;
    int a_index;
    int b_index;
    longint accepted;
    fetch candidates [$];
    int versions [$];
    bit alive [$];
    command_record previous;
    int tiles_started;
    bit reported;

    function int lowest_alive();
      foreach (alive[i])
        if (alive[i])
          return versions[i];
      return -1;
    endfunction

    function int survivors();
      int count;
      count = 0;
      foreach (alive[i])
        count += int'(alive[i]);
      return count;
    endfunction
  endclass

  // ports
  real period_ns = 0.889;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic core_rst_n = 1'b0;
  logic hreset_n = 1'b0;
  logic trst_n = 1'b0;
  logic wr_valid = 1'b0;
  wire wr_ready;
  logic [9:0] wr_addr = '0;
  logic [1:0] wr_word_en = '0;
  logic [255:0] wr_data = '0;
  logic cmd_valid = 1'b0;
  wire cmd_ready;
  logic [6:0] cmd_a_index = '0;
  logic [4:0] cmd_b_index = '0;
  wire [4095:0] op_a;
  wire [4095:0] op_b;
  wire [7:0] op_valid;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  wire tap_tdo;
  wire [7:0] mon_alert;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [39:0] scan_in = '0;
  wire [39:0] scan_out;

  // the data phase's slave drives the bus ready, as the interconnect would
  logic data_phase_ours = 1'b0;
  logic other_ready = 1'b1;
  assign ahb_hready = data_phase_ours ? ahb_hreadyout : other_ready;

  odn_top dut (
    .core_clk(core_clk),
    .hclk(hclk),
    .tck(tck),
    .core_rst_n(core_rst_n),
    .hreset_n(hreset_n),
    .trst_n(trst_n),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_addr(wr_addr),
    .wr_word_en(wr_word_en),
    .wr_data(wr_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_a_index(cmd_a_index),
    .cmd_b_index(cmd_b_index),
    .op_a(op_a),
    .op_b(op_b),
    .op_valid(op_valid),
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
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .mon_alert(mon_alert),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state
  string test_name = "workload";
  int errors = 0;
  longint cycle = 0;
  bit checking = 1'b0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %0.3f ns, core cycle %0d: %s", $realtime, cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  function automatic logic [255:0] random_wide();
    logic [255:0] result;
    for (int i = 0; i < 8; i++)
      result[32 * i +: 32] = $urandom;
    return result;
  endfunction

  // reference model state
  banks memory = new();
  config_t registers = '0;
  config_t versions [$];
  int version_floor = 0;
  history_t recent [$];

  // values replaced while their own load was in progress, which no later command may use
  bit passed_over [int];

  // core ports
  beat_t write_queue [$];
  request_t command_queue [$];
  beat_t beat_on_port;
  request_t request_on_port;
  longint writes_pushed = 0;
  longint commands_pushed = 0;
  longint writes_accepted = 0;
  longint commands_accepted = 0;
  bit ports_closed_expected = 1'b0;

  // core reset
  bit core_in_reset = 1'b1;
  int core_reset_edges = 100;

  // scoreboard
  command_record tile_queue [TILES][$];
  command_record current [TILES];
  int frame_cycle [TILES];
  command_record last_command;
  longint frames_checked = 0;
  bit measuring = 1'b0;
  longint window_cycles = 0;
  longint window_valid [TILES];

  function automatic void add_version();
    versions.push_back(registers);
  endfunction

  function automatic void accept_write(beat_t beat);
    history_t entry;
    memory.write_beat(beat.address, beat.enable, beat.data);
    entry.address = beat.address;
    entry.enable = beat.enable;
    entry.cycle = cycle;
    recent.push_back(entry);
    while (recent.size() > 0 && recent[0].cycle < cycle - RECENT_BEAT_CYCLES)
      void'(recent.pop_front());
    writes_accepted++;
  endfunction

  function automatic void accept_command(request_t request);
    command_record record;
    record = new();
    record.number = commands_accepted;
    record.a_index = int'(request.a_index);
    record.b_index = int'(request.b_index);
    record.accepted = cycle;
    for (int version = version_floor; version < versions.size(); version++) begin
      if (passed_over.exists(version))
        continue;
      record.candidates.push_back(memory.read(versions[version], record.a_index, record.b_index));
      record.versions.push_back(version);
      record.alive.push_back(1'b1);
    end
    record.previous = last_command;
    last_command = record;
    for (int tile = 0; tile < TILES; tile++)
      tile_queue[tile].push_back(record);
    commands_accepted++;
  endfunction

  function automatic void flush_frames();
    for (int tile = 0; tile < TILES; tile++) begin
      tile_queue[tile].delete();
      current[tile] = null;
      frame_cycle[tile] = 0;
    end
    last_command = null;
  endfunction

  function automatic bit frames_pending();
    for (int tile = 0; tile < TILES; tile++)
      if (tile_queue[tile].size() != 0 || frame_cycle[tile] != 0)
        return 1;
    return 0;
  endfunction

  function automatic void start_frame(int tile);
    command_record record;
    int floor;
    record = tile_queue[tile].pop_front();
    current[tile] = record;
    record.tiles_started++;

    // every command uses one configuration, and never an older one than the command before
    floor = (record.previous != null) ? record.previous.lowest_alive() : 0;
    foreach (record.alive[i])
      if (record.versions[i] < floor)
        record.alive[i] = 1'b0;
    if (record.survivors() == 0 && !record.reported) begin
      record.reported = 1'b1;
      fail($sformatf("command %0d: configuration older than that of the command before", record.number));
    end
    if (record.tiles_started == TILES)
      record.previous = null;
  endfunction

  // names the layout and format bits, if any, under which the operands would have been right
  function automatic void hint_configuration(command_record record, int tile, logic [511:0] got_a, logic [511:0] got_b);
    fetch trial;
    config_t other;
    logic [511:0] want_a;
    logic [511:0] want_b;
    logic [511:0] mask_a;
    logic [511:0] mask_b;
    for (int code = 0; code < 32; code++) begin
      other = versions[record.versions[0]];
      {other.fp8, other.b_transposed, other.a_transposed, other.schedule} = 5'(code);
      if (other.schedule == 2'd3)
        continue;
      trial = memory.read(other, record.a_index, record.b_index);
      trial.expect_cycle(tile, frame_cycle[tile], want_a, want_b, mask_a, mask_b);
      if (((got_a ^ want_a) & mask_a) == '0 && ((got_b ^ want_b) & mask_b) == '0)
        $display("  the operands match CTRL = %h with the bank contents of now", ctrl_value(other));
    end
  endfunction

  function automatic void check_tile(int tile, logic [511:0] got_a, logic [511:0] got_b);
    command_record record;
    logic [511:0] want_a;
    logic [511:0] want_b;
    logic [511:0] mask_a;
    logic [511:0] mask_b;
    int first;
    record = current[tile];
    if (record.reported)
      return;
    first = -1;
    foreach (record.alive[i]) begin
      if (!record.alive[i])
        continue;
      if (first < 0)
        first = i;
      record.candidates[i].expect_cycle(tile, frame_cycle[tile], want_a, want_b, mask_a, mask_b);
      if (((got_a ^ want_a) & mask_a) != '0 || ((got_b ^ want_b) & mask_b) != '0)
        record.alive[i] = 1'b0;
    end
    if (record.survivors() == 0) begin
      record.reported = 1'b1;
      if (first < 0)
        return;
      record.candidates[first].expect_cycle(tile, frame_cycle[tile], want_a, want_b, mask_a, mask_b);
      record.candidates[first].expect_cycle(tile, frame_cycle[tile], want_a, want_b, mask_a, mask_b);
      fail($sformatf("command %0d (A %0d, B %0d) tile %0d frame cycle %0d:\n  op_a %h\n  want %h\n  op_b %h\n  want %h",
                     record.number, record.a_index, record.b_index, tile, frame_cycle[tile],
                     got_a, want_a & mask_a, got_b, want_b & mask_b));
      hint_configuration(record, tile, got_a, got_b);
    end
  endfunction

  function automatic void check_operands();
    logic [511:0] got_a;
    logic [511:0] got_b;
    if (measuring)
      window_cycles++;
    if (core_reset_edges < OUTPUT_RESET_EDGES)
      return;
    for (int tile = 0; tile < TILES; tile++) begin
      got_a = op_a[512 * tile +: 512];
      got_b = op_b[512 * tile +: 512];
      if (op_valid[tile] !== 1'b1) begin
        if (op_valid[tile] !== 1'b0)
          fail($sformatf("op_valid[%0d] unknown", tile));
        if (frame_cycle[tile] != 0 && !core_in_reset)
          fail($sformatf("tile %0d frame interrupted after %0d cycles", tile, frame_cycle[tile]));
        frame_cycle[tile] = 0;
        if (got_a !== '0 || got_b !== '0)
          fail($sformatf("tile %0d operands not zero while op_valid is low%s", tile,
                         core_in_reset ? $sformatf(", %0d edges into core reset", core_reset_edges) : ""));
        continue;
      end
      if (measuring)
        window_valid[tile]++;
      if (core_in_reset) begin
        fail($sformatf("op_valid[%0d] high %0d edges into core reset", tile, core_reset_edges));
        continue;
      end
      if (frame_cycle[tile] == 0) begin
        if (tile_queue[tile].size() == 0) begin
          fail($sformatf("op_valid[%0d] high with no command outstanding", tile));
          continue;
        end
        start_frame(tile);
      end
      check_tile(tile, got_a, got_b);
      frame_cycle[tile]++;
      if (frame_cycle[tile] == FRAME_CYCLES) begin
        frame_cycle[tile] = 0;
        frames_checked++;
      end
    end
  endfunction

  // sample the ending cycle, then drive the next
  always @(posedge core_clk) begin
    bit write_fire;
    bit command_fire;
    cycle++;
    if (core_in_reset || core_reset_edges < OUTPUT_RESET_EDGES)
      core_reset_edges++;
    write_fire = (wr_valid === 1'b1 && wr_ready === 1'b1);
    command_fire = (cmd_valid === 1'b1 && cmd_ready === 1'b1);
    if (checking) begin
      if (wr_ready === 1'bx || cmd_ready === 1'bx)
        fail("ready unknown");
      if (core_in_reset && core_reset_edges >= READY_RESET_EDGES && (write_fire || command_fire))
        fail($sformatf("transfer completed %0d edges into core reset", core_reset_edges));
      if (ports_closed_expected && (write_fire || command_fire))
        fail("transfer completed while the banks belong to memory BIST");

      // acceptance order, the write first on a shared edge
      if (write_fire)
        accept_write(beat_on_port);
      if (command_fire)
        accept_command(request_on_port);
      check_operands();
    end

    if (write_fire || wr_valid !== 1'b1) begin
      if (write_queue.size() > 0 && write_queue[0].after_commands <= commands_accepted) begin
        beat_on_port = write_queue.pop_front();
        wr_valid <= 1'b1;
        wr_addr <= beat_on_port.address;
        wr_word_en <= beat_on_port.enable;
        wr_data <= beat_on_port.data;
      end else begin
        wr_valid <= 1'b0;
        wr_addr <= 10'($urandom);
        wr_word_en <= 2'($urandom);
        wr_data <= random_wide();
      end
    end
    if (command_fire || cmd_valid !== 1'b1) begin
      if (command_queue.size() > 0 && command_queue[0].after_writes <= writes_accepted) begin
        request_on_port = command_queue.pop_front();
        cmd_valid <= 1'b1;
        cmd_a_index <= request_on_port.a_index;
        cmd_b_index <= request_on_port.b_index;
      end else begin
        cmd_valid <= 1'b0;
        cmd_a_index <= 7'($urandom);
        cmd_b_index <= 5'($urandom);
      end
    end
  end

  always @(negedge core_rst_n) begin
    core_in_reset = 1'b1;
    core_reset_edges = 0;
  end

  // a beat accepted shortly before the reset may or may not have been written
  always @(posedge core_rst_n) begin
    core_in_reset = 1'b0;
    flush_frames();
    foreach (recent[i])
      memory.forget_beat(recent[i].address, recent[i].enable);
    recent.delete();
    version_floor = versions.size() - 1;
  end

  // traffic
  function automatic void push_write(logic [9:0] address, logic [1:0] enable, logic [255:0] data, bit ordered);
    beat_t beat;
    beat.address = address;
    beat.enable = enable;
    beat.data = data;
    beat.after_commands = ordered ? commands_pushed : 0;
    write_queue.push_back(beat);
    writes_pushed++;
  endfunction

  function automatic void push_command(int a_index, int b_index, bit ordered);
    request_t request;
    request.a_index = 7'(a_index);
    request.b_index = 5'(b_index);
    request.after_writes = ordered ? writes_pushed : 0;
    command_queue.push_back(request);
    commands_pushed++;
  endfunction

  function automatic void write_word(int bank, int address, logic [127:0] data, bit ordered);
    push_write({3'(bank), 7'(address / 2)}, (address % 2) ? 2'b10 : 2'b01, {data, data}, ordered);
  endfunction

  function automatic void write_a_fragment(int row, int a_index, fragment_t data, bit ordered);
    int bank;
    for (int word = 0; word < 4; word++) begin
      bank = a_bank(row, word);
      write_word(bank, a_address(registers, bank, a_index), data[128 * word +: 128], ordered);
    end
  endfunction

  function automatic void write_b_fragment(int tile, int b_index, fragment_t data, bit ordered);
    int address;
    for (int word = 0; word < 4; word++) begin
      address = b_address(registers, tile, b_index, word);
      if (address % 2 == 0 && word < 3) begin
        push_write({3'(tile), 7'(address / 2)}, 2'b11, data[128 * word +: 256], ordered);
        word++;
      end else
        write_word(tile, address, data[128 * word +: 128], ordered);
    end
  endfunction

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  task automatic wait_ports_empty();
    while (write_queue.size() > 0 || command_queue.size() > 0 || wr_valid === 1'b1 || cmd_valid === 1'b1)
      @(posedge core_clk);
  endtask

  task automatic wait_drained();
    int quiet;
    wait_ports_empty();
    quiet = 0;
    while (quiet < 60) begin
      @(posedge core_clk);
      if (frames_pending())
        quiet = 0;
      else
        quiet++;
    end
    if (frames_pending())
      fail("frames still outstanding");
  endtask

  task automatic fill_banks();
    for (int bank = 0; bank < BANKS; bank++)
      for (int word_pair = 0; word_pair < BANK_WORDS / 2; word_pair++)
        push_write({3'(bank), 7'(word_pair)}, 2'b11, random_wide(), 1'b0);
    wait_ports_empty();
  endtask

  // back-to-back commands with about one write beat per command
  task automatic run_traffic(int commands, bit b_fragments);
    int pattern [8] = '{2, 0, 1, 1, 2, 0, 1, 1};
    int bank;
    int word_pair;
    for (int i = 0; i < commands; i++) begin
      while (command_queue.size() > 6)
        @(posedge core_clk);
      push_command($urandom_range(127, 0), $urandom_range(31, 0), 1'b1);
      if (b_fragments && pattern[i % 8] == 2) begin
        bank = $urandom_range(7, 0);
        word_pair = 2 * $urandom_range(63, 0);
        push_write({3'(bank), 7'(word_pair)}, 2'b11, random_wide(), 1'b1);
        push_write({3'(bank), 7'(word_pair + 1)}, 2'b11, random_wide(), 1'b1);
      end else if (!b_fragments || pattern[i % 8] == 1) begin
        push_write(10'($urandom), 2'($urandom_range(3, 1)), random_wide(), 1'b1);
      end
    end
  endtask

  // AHB-Lite master
  int hreset_edges = 100;
  bit hreset_active = 1'b1;
  int hrelease_edges = 100;

  always @(posedge hclk) begin
    if (checking && !data_phase_ours && ahb_hreadyout !== 1'b1)
      fail("ahb_hreadyout low with no transfer of the block in its data phase");
    if (hreset_active)
      hreset_edges++;
    else
      hrelease_edges++;
  end

  always @(negedge hreset_n) begin
    hreset_active = 1'b1;
    hreset_edges = 0;
    registers = '0;
    add_version();
  end

  always @(posedge hreset_n) begin
    hreset_active = 1'b0;
    hrelease_edges = 0;
  end

  function automatic transfer_t single(bit write, logic [11:0] address, logic [31:0] data);
    transfer_t transfer;
    transfer.select = 1'b1;
    transfer.trans = 2'b10;
    transfer.write = write;
    transfer.address = address;
    transfer.size = 3'd2;
    transfer.burst = 3'd0;
    transfer.wdata = data;
    transfer.other_waits = 0;
    return transfer;
  endfunction

  function automatic transfer_t elsewhere(int waits);
    transfer_t transfer;
    transfer = single($urandom_range(1, 0), 12'($urandom), $urandom);
    transfer.select = 1'b0;
    transfer.other_waits = waits;
    return transfer;
  endfunction

  // one completed transfer against the register model
  function automatic void judge(transfer_t transfer, response_t response);
    bit expect_error;
    logic [31:0] expect_data;
    config_t updated;
    if (!transfer.select)
      return;
    if (transfer.trans == 2'b00 || transfer.trans == 2'b01) begin
      if (response.error)
        fail($sformatf("ERROR for an IDLE or BUSY transfer at %h", transfer.address));
      return;
    end
    if (response.in_reset) begin
      if (!response.error)
        fail($sformatf("OKAY in AHB reset, address %h", transfer.address));
      return;
    end
    updated = registers;
    if (transfer.write)
      expect_error = register_write(updated, transfer.address, transfer.size, transfer.wdata);
    else
      expect_error = register_read(registers, 1'b0, transfer.address, transfer.size, expect_data);
    if (response.uncertain && response.error)
      return;
    if (response.error != expect_error) begin
      fail($sformatf("%s %h size %0d: %s, expected %s", transfer.write ? "write" : "read", transfer.address,
                     transfer.size, response.error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
      return;
    end
    if (expect_error)
      return;
    if (transfer.write) begin
      registers = updated;
      add_version();
    end else if (transfer.address == ADDR_STATUS) begin
      if (response.rdata[31:1] != '0)
        fail($sformatf("STATUS reads %h", response.rdata));
    end else if (response.rdata !== expect_data)
      fail($sformatf("read %h: %h, expected %h", transfer.address, response.rdata, expect_data));
  endfunction

  // runs transfers back to back, address and data phases overlapped
  task automatic ahb_run(transfer_t transfers [$], output response_t responses [$]);
    transfer_t address_phase;
    transfer_t data_phase;
    bit address_busy;
    bit data_busy;
    bit data_in_reset;
    bit data_uncertain;
    bit error_first;
    bit drive_address;
    bit next_ours;
    bit next_ready;
    int waits;
    int next;
    response_t response;
    responses.delete();
    address_busy = 1'b0;
    data_busy = 1'b0;
    error_first = 1'b0;
    waits = 0;
    next = 0;
    @(posedge hclk);
    while (1) begin
      drive_address = 1'b0;
      next_ours = data_phase_ours;
      next_ready = other_ready;
      if (ahb_hready === 1'b1) begin
        if (data_busy) begin
          response.error = data_phase_ours && (ahb_hresp === 1'b1);
          response.rdata = ahb_hrdata;
          response.done = $realtime;
          response.in_reset = data_in_reset;
          response.uncertain = data_uncertain;
          if (data_phase_ours && ahb_hresp !== 1'b1 && ahb_hresp !== 1'b0)
            fail("hresp unknown");
          if (data_phase_ours && response.error != error_first)
            fail(response.error ? "ERROR response of one cycle" : "wait state with OKAY");
          if (checking)
            judge(data_phase, response);
          responses.push_back(response);
          data_busy = 1'b0;
        end
        error_first = 1'b0;
        if (address_busy) begin
          data_phase = address_phase;
          data_busy = 1'b1;
          address_busy = 1'b0;
          data_in_reset = hreset_active && hreset_edges >= 4;
          data_uncertain = (hreset_active && hreset_edges < 4) || (!hreset_active && hrelease_edges < 4);
          next_ours = data_phase.select;
          waits = (data_phase.select || data_phase.trans[1] == 1'b0) ? 0 : data_phase.other_waits;
          next_ready = (waits == 0);
        end else begin
          next_ours = 1'b0;
          next_ready = 1'b1;
        end
        if (next < transfers.size()) begin
          address_phase = transfers[next];
          address_busy = 1'b1;
          drive_address = 1'b1;
          next++;
        end
        if (!address_busy && !data_busy) begin
          #(0.2);
          data_phase_ours = 1'b0;
          other_ready = 1'b1;
          ahb_hsel = 1'b0;
          ahb_htrans = 2'b00;
          ahb_haddr = 12'($urandom);
          ahb_hwrite = 1'($urandom);
          break;
        end
      end else begin
        if (ahb_hready !== 1'b0)
          fail("ahb_hready unknown");
        if (data_busy && data_phase_ours) begin
          if (ahb_hresp !== 1'b1)
            fail("wait state without ERROR");
          error_first = 1'b1;
        end
        if (!data_phase_ours) begin
          waits--;
          next_ready = (waits <= 0);
        end
      end

      // drive shortly after the edge, so that no flop samples the new values on it
      #(0.2);
      data_phase_ours = next_ours;
      other_ready = next_ready;
      if (data_busy)
        ahb_hwdata = data_phase.wdata;
      if (drive_address) begin
        ahb_hsel = address_phase.select;
        ahb_htrans = address_phase.trans;
        ahb_hwrite = address_phase.write;
        ahb_haddr = address_phase.address;
        ahb_hsize = address_phase.size;
        ahb_hburst = address_phase.burst;
        ahb_hprot = 4'($urandom);
      end else if (!address_busy) begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_haddr = 12'($urandom);
        ahb_hwrite = 1'($urandom);
      end
      @(posedge hclk);
    end
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, output bit error);
    transfer_t transfers [$];
    response_t responses [$];
    transfers.push_back(single(1'b1, address, data));
    ahb_run(transfers, responses);
    error = responses[0].error;
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, output bit error);
    transfer_t transfers [$];
    response_t responses [$];
    transfers.push_back(single(1'b0, address, 32'($urandom)));
    ahb_run(transfers, responses);
    data = responses[0].rdata;
    error = responses[0].error;
  endtask

  // polls STATUS until the core runs on every register value written before the poll
  task automatic wait_loaded(realtime bound, string what);
    logic [31:0] data;
    bit error;
    int latest;
    realtime start;
    start = $realtime;
    while (1) begin
      latest = versions.size() - 1;
      ahb_read(ADDR_STATUS, data, error);
      if (!error && data[0] == 1'b0)
        break;
      if ($realtime - start > bound) begin
        fail($sformatf("%s: STATUS.PENDING still set after %0t ns", what, $realtime - start));
        return;
      end
    end
    if (latest > version_floor)
      version_floor = latest;
  endtask

  task automatic configure(logic [31:0] ctrl);
    bit error;
    ahb_write(ADDR_CTRL, ctrl, error);
    wait_loaded(2000.0, "configuration load");
  endtask

  // the transfers end in a STATUS read and a register write. With PENDING read set and no
  // waiting command taken since the load began, the write lands in that load, so the value
  // that it replaces must never reach a command accepted after it.
  task automatic write_during_load(transfer_t transfers [$], longint accepted, output bit landed, output realtime done);
    response_t responses [$];
    int last;
    ahb_run(transfers, responses);
    last = responses.size() - 1;
    done = responses[last].done;
    landed = responses[last - 1].rdata[0] === 1'b1 && !responses[last].error && commands_accepted == accepted;
    if (landed)
      passed_over[versions.size() - 2] = 1'b1;
  endtask

  task automatic set_bases(int bank, int a_base, int b_base);
    bit error;
    ahb_write(ADDR_A_BASE + 12'(4 * bank), 32'(a_base), error);
    ahb_write(ADDR_B_BASE + 12'(4 * bank), 32'(b_base), error);
  endtask

  // TAP master
  bit tck_running = 1'b1;
  tap_state_t tap_state = TEST_LOGIC_RESET;

  always @(negedge trst_n)
    tap_state = TEST_LOGIC_RESET;

  // tdo is driven only in the shift states
  task automatic tap_step(bit tms, bit tdi, output bit tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
    if (tap_tdo !== 1'b0 && tap_state != SHIFT_DR && tap_state != SHIFT_IR)
      fail($sformatf("tap_tdo %b in %s", tap_tdo, tap_state.name()));
    tap_state = tap_next(tap_state, tms);
  endtask

  task automatic tap_idle(int count);
    bit tdo;
    repeat (count)
      tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_reset();
    bit tdo;
    repeat (5)
      tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // scan from Run-Test/Idle, least significant bit first
  task automatic tap_shift(bit instruction, int width, logic [63:0] data_in, output logic [63:0] data_out);
    bit tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    if (instruction)
      tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < width; i++) begin
      tap_step(i == width - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [63:0] captured;
    tap_shift(1'b1, 4, 64'(code), captured);
    if (captured[3:0] !== IR_CAPTURE)
      fail($sformatf("instruction register captured %b", captured[3:0]));
  endtask

  task automatic tap_data(int width, logic [63:0] data_in, output logic [63:0] data_out);
    tap_shift(1'b0, width, data_in, data_out);
  endtask

  task automatic read_idcode(string when);
    logic [63:0] value;
    tap_data(32, 64'h0, value);
    if (value[31:0] !== TAP_IDCODE)
      fail($sformatf("IDCODE %h %s", value[31:0], when));
  endtask

  // TMS 0, 1, 0, 0 from Test-Logic-Reset reaches Shift-DR
  task automatic read_idcode_from_reset(string when);
    logic [63:0] value;
    bit tdo;
    tap_step(1'b0, 1'b0, tdo);
    tap_data(32, 64'h0, value);
    if (value[31:0] !== TAP_IDCODE)
      fail($sformatf("IDCODE %h %s", value[31:0], when));
  endtask

  // IDCODE in two halves, with Pause-DR and Exit2-DR between them
  task automatic read_idcode_paused();
    logic [31:0] value;
    bit tdo;
    value = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 15 || i == 31, 1'b0, tdo);
      value[i] = tdo;
      if (i == 15) begin
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
      end
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (value !== TAP_IDCODE)
      fail($sformatf("IDCODE %h read with a pause", value));
  endtask

  // memory BIST through the TAP
  logic [18:0] mbist_status = '0;

  task automatic mbist_control(logic [4:0] value);
    logic [63:0] captured;
    tap_instruction(IR_MBIST_CTRL);
    tap_data(MBIST_CTRL_BITS, 64'(value), captured);
  endtask

  task automatic mbist_poll();
    logic [63:0] captured;
    tap_instruction(IR_MBIST_STATUS);
    tap_data(MBIST_STATUS_BITS, 64'h0, captured);
    mbist_status = captured[18:0];
  endtask

  task automatic mbist_start(bit all, int bank);
    mbist_control({3'(bank), all, 1'b0});
    mbist_control({3'(bank), all, 1'b1});
  endtask

  // waits for the end of a test, checks its results and returns the banks
  task automatic mbist_finish(bit all, int bank, realtime bound);
    realtime start;
    bit busy_seen;
    logic [7:0] tested;
    logic [7:0] want;
    start = $realtime;
    busy_seen = 1'b0;
    while (1) begin
      mbist_poll();
      if (mbist_status[0]) begin
        ports_closed_expected = 1'b1;
        if (frames_pending())
          fail("frames outstanding after the grant");
      end
      if (mbist_status[18])
        busy_seen = 1'b1;
      if (mbist_status[1])
        break;
      if ($realtime - start > bound) begin
        fail($sformatf("memory BIST not done after %0t ns, status %b", bound, mbist_status));
        break;
      end
      #(2000.0);
    end
    tested = mbist_status[9:2];
    want = all ? 8'hff : 8'(1 << bank);
    if (mbist_status[0] !== 1'b1)
      fail($sformatf("memory BIST done without GRANT, status %b", mbist_status));
    if (mbist_status[1] !== 1'b1)
      return;
    if (tested !== want)
      fail($sformatf("TESTED %b, expected %b", tested, want));
    if (mbist_status[17:10] !== 8'h00)
      fail($sformatf("FAIL %b", mbist_status[17:10]));
    if (mbist_status[18] !== 1'b0)
      fail("BUSY with DONE");
    if (!busy_seen && all)
      fail("BUSY never seen");
    if (wr_ready !== 1'b0 || cmd_ready !== 1'b0)
      fail("ports open while the banks are granted");
    if (frames_pending())
      fail("frames outstanding at the grant");

    // Contents are undefined after the test. They are forgotten before ENABLE clears,
    // because the ports may reopen before the TAP scan returns.
    memory.forget_all();
    ports_closed_expected = 1'b0;
    mbist_control({3'(bank), all, 1'b0});
    mbist_poll();
    if (mbist_status[0] !== 1'b0)
      fail("GRANT still set after ENABLE cleared");
  endtask

  // resets
  task automatic pulse_core_reset(int cycles);
    core_rst_n = 1'b0;
    #(cycles * period_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_hreset(int cycles);
    hreset_n = 1'b0;
    #(cycles * HCLK_PERIOD);
    hreset_n = 1'b1;
  endtask

  task automatic pulse_trst();
    trst_n = 1'b0;
    #(TRST_LENGTH / 2.0);
    if (tap_tdo !== 1'b0)
      fail("tap_tdo not 0 with trst_n asserted");
    #(TRST_LENGTH / 2.0);
    trst_n = 1'b1;
  endtask

  task automatic wait_ready(realtime bound, string what);
    realtime start;
    start = $realtime;
    while (wr_ready !== 1'b1 || cmd_ready !== 1'b1) begin
      @(posedge core_clk);
      if ($realtime - start > bound) begin
        fail($sformatf("%s: ports not open %0t ns later", what, bound));
        return;
      end
    end
  endtask

  // the tile number in a monitor's instance path, or -1 where the path names none
  function automatic int tile_of_path(string path);
    int value;
    int position;
    for (int i = 0; i + 4 < path.len(); i++) begin
      if (path.substr(i, i + 3) != "tile")
        continue;
      position = i + 4;
      if (path[position] == "[" || path[position] == "_")
        position++;
      if (position >= path.len() || path[position] < "0" || path[position] > "9")
        continue;
      value = 0;
      while (position < path.len() && path[position] >= "0" && path[position] <= "9") begin
        value = 10 * value + int'(path[position] - "0");
        position++;
      end
      return value;
    end
    return -1;
  endfunction

  task automatic check_monitor();
    logic [7:0] seen;
    logic [7:0] mapping [8];
    int tile;
    if (odn_monitor_drive::instances.size() != TILES)
      fail($sformatf("%0d monitors in the design", odn_monitor_drive::instances.size()));
    for (int number = 0; number < 8; number++) begin
      odn_monitor_drive::alert = 8'(1 << number);
      #1;
      seen = mon_alert;
      if ($countones(seen) != 1 || $isunknown(seen))
        fail($sformatf("mon_alert %b with monitor %0d alone high", seen, number));
      if (number < odn_monitor_drive::instances.size()) begin
        tile = tile_of_path(odn_monitor_drive::instances[number]);
        if (tile >= 0 && seen !== 8'(1 << tile))
          fail($sformatf("mon_alert %b follows %s", seen, odn_monitor_drive::instances[number]));
      end
      mapping[number] = seen;
      for (int other = 0; other < number; other++)
        if (mapping[other] == seen)
          fail($sformatf("monitors %0d and %0d drive the same alert", other, number));
    end
    odn_monitor_drive::alert = 8'h00;
    #1;
    if (mon_alert !== 8'h00)
      fail($sformatf("mon_alert %b with every monitor low", mon_alert));
    odn_monitor_drive::alert = 8'hff;
    #1;
    if (mon_alert !== 8'hff)
      fail($sformatf("mon_alert %b with every monitor high", mon_alert));
    odn_monitor_drive::alert = 8'h00;
  endtask

  // operand bits per cycle of the lowest tile over a steady window
  task automatic measure(int commands, output int lowest);
    int bits;
    run_traffic(commands / 4, 1'b1);
    window_cycles = 0;
    foreach (window_valid[tile])
      window_valid[tile] = 0;
    measuring = 1'b1;
    run_traffic(commands, 1'b1);
    measuring = 1'b0;
    lowest = 1024;
    for (int tile = 0; tile < TILES; tile++) begin
      bits = int'((1024 * window_valid[tile]) / window_cycles);
      $display("tile %0d: %0d operand bits per cycle over %0d cycles", tile, bits, window_cycles);
      if (bits < lowest)
        lowest = bits;
    end
  endtask

  // tests
  task automatic test_workload();
    int lowest;
    fill_banks();
    measure(480, lowest);
    $display("FIGURE tile_operand_bits_per_cycle %0d", lowest);
    if (lowest < 1024)
      fail($sformatf("lowest tile at %0d operand bits per cycle", lowest));
    wait_drained();
  endtask

  task automatic test_formats();
    fragment_t a [2];
    fragment_t b [TILES];
    fill_banks();
    for (int fp8 = 0; fp8 < 2; fp8++)
      for (int layout = 0; layout < 4; layout++)
        for (int schedule = 0; schedule < 3; schedule++) begin
          wait_drained();
          configure({27'd0, fp8[0], layout[1], layout[0], 2'(schedule)});
          for (int pass = 0; pass < 2; pass++) begin
            for (int row = 0; row < 2; row++)
              write_a_fragment(row, 10 + pass, distinct_fragment(8'(pass * 64 + row * 128)), 1'b1);
            for (int tile = 0; tile < TILES; tile++)
              write_b_fragment(tile, 3 + pass, distinct_fragment(8'(tile * 32 + pass * 16 + 1)), 1'b1);
            push_command(10 + pass, 3 + pass, 1'b1);
          end
          push_command($urandom_range(127, 0), $urandom_range(31, 0), 1'b1);
        end
    wait_drained();
  endtask

  task automatic test_ordering();
    logic [255:0] data;
    fill_banks();

    // a queued command on B index 5 reads words 20 to 23 of bank 0 as they were
    for (int bank = 0; bank < BANKS; bank += 3) begin
      for (int i = 0; i < 6; i++)
        push_command($urandom_range(127, 0), $urandom_range(31, 0), 1'b1);
      push_command($urandom_range(127, 0), 5, 1'b1);
      push_write({3'(bank), 7'd10}, 2'b11, random_wide(), 1'b1);
      push_write({3'(bank), 7'd11}, 2'b11, random_wide(), 1'b1);
      push_command($urandom_range(127, 0), 5, 1'b1);
      wait_drained();
    end

    // writing A index 6 while a command on index 7 is queued
    for (int base = 0; base < 2; base++) begin
      for (int bank = 0; bank < BANKS; bank++)
        set_bases(bank, base, 0);
      wait_loaded(2000.0, "A base");
      for (int i = 0; i < 6; i++)
        push_command($urandom_range(127, 0), $urandom_range(31, 0), 1'b1);
      push_command(7, 1, 1'b1);
      for (int bank = 0; bank < BANKS; bank++)
        push_write({3'(bank), 7'((base + 6) / 2)}, (base == 0) ? 2'b01 : 2'b10, random_wide(), 1'b1);
      push_command(7, 2, 1'b1);
      push_command(6, 2, 1'b1);
      wait_drained();
    end

    // A and B on the same words, and addresses that wrap
    for (int bank = 0; bank < BANKS; bank++)
      set_bases(bank, 8'hfe - bank, 8'hfc - 4 * bank);
    wait_loaded(2000.0, "bases");
    for (int i = 0; i < 40; i++) begin
      if (i % 3 == 0)
        write_a_fragment($urandom_range(1, 0), $urandom_range(8, 0), {random_wide(), random_wide()}, 1'b1);
      if (i % 3 == 1)
        write_b_fragment($urandom_range(7, 0), $urandom_range(2, 0), {random_wide(), random_wide()}, 1'b1);
      push_command($urandom_range(8, 0), (i % 4 == 0) ? 63 - 32 : $urandom_range(2, 0), 1'b1);
    end
    wait_drained();
    for (int bank = 0; bank < BANKS; bank++)
      set_bases(bank, 0, 0);
    wait_loaded(2000.0, "bases");

    // random interleaving over a few words, with writes and commands on a shared edge
    for (int i = 0; i < 400; i++) begin
      data = random_wide();
      if ($urandom_range(2, 0) != 0)
        push_write({3'($urandom_range(7, 0)), 7'($urandom_range(3, 0))}, 2'($urandom), data, 1'b0);
      if ($urandom_range(1, 0) != 0)
        push_command($urandom_range(3, 0), $urandom_range(1, 0), 1'b0);
      if ($urandom_range(3, 0) == 0)
        wait_cycles($urandom_range(12, 1));
      while (command_queue.size() > 4 || write_queue.size() > 4)
        @(posedge core_clk);
    end
    wait_drained();
  endtask

  task automatic test_ahb();
    transfer_t transfers [$];
    response_t responses [$];
    transfer_t transfer;
    logic [31:0] data;
    bit error;
    logic [11:0] bad [$];
    realtime start;
    realtime loaded;

    // reset values and every register
    ahb_read(ADDR_ID, data, error);
    ahb_read(ADDR_CTRL, data, error);
    for (int bank = 0; bank < BANKS; bank++) begin
      ahb_read(ADDR_A_BASE + 12'(4 * bank), data, error);
      ahb_read(ADDR_B_BASE + 12'(4 * bank), data, error);
    end
    wait_loaded(2000.0, "after reset");
    for (int pass = 0; pass < 2; pass++) begin
      ahb_write(ADDR_CTRL, $urandom & 32'hffff_fffb, error);
      for (int bank = 0; bank < BANKS; bank++) begin
        ahb_write(ADDR_A_BASE + 12'(4 * bank), $urandom, error);
        ahb_write(ADDR_B_BASE + 12'(4 * bank), $urandom, error);
      end
      transfers.delete();
      transfers.push_back(single(1'b0, ADDR_CTRL, 0));
      for (int bank = 0; bank < BANKS; bank++) begin
        transfers.push_back(single(1'b0, ADDR_A_BASE + 12'(4 * bank), 0));
        transfers.push_back(single(1'b0, ADDR_B_BASE + 12'(4 * bank), 0));
      end
      ahb_run(transfers, responses);
      wait_loaded(2000.0, "register writes");
    end

    // errors change nothing
    bad = '{12'h00c, 12'h010, 12'h0fc, 12'h0ff, 12'h140, 12'h200, 12'hffc, 12'h001, 12'h102, 12'h123};
    foreach (bad[i]) begin
      ahb_write(bad[i], $urandom, error);
      ahb_read(bad[i], data, error);
    end
    ahb_write(ADDR_STATUS, 32'h0, error);
    ahb_write(ADDR_ID, 32'h0, error);
    ahb_write(ADDR_CTRL, 32'h13, error);
    ahb_write(ADDR_CTRL, 32'h3, error);
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      transfers.delete();
      transfer = single(1'b1, ADDR_A_BASE + 12'h4, $urandom);
      transfer.size = 3'(size);
      transfers.push_back(transfer);
      transfer = single(1'b0, ADDR_CTRL, 0);
      transfer.size = 3'(size);
      transfers.push_back(transfer);
      ahb_run(transfers, responses);
    end
    transfers.delete();
    transfers.push_back(single(1'b0, ADDR_CTRL, 0));
    transfers.push_back(single(1'b0, ADDR_A_BASE + 12'h4, 0));
    ahb_run(transfers, responses);

    // IDLE, BUSY, bursts with a BUSY beat, reads right after writes
    transfers.delete();
    transfer = single(1'b1, ADDR_A_BASE, 32'h11);
    transfer.trans = 2'b00;
    transfers.push_back(transfer);
    for (int beat = 0; beat < 4; beat++) begin
      transfer = single(1'b1, ADDR_A_BASE + 12'(4 * beat), 32'($urandom_range(255, 0)));
      transfer.trans = (beat == 0) ? 2'b10 : 2'b11;
      transfer.burst = 3'b011;
      transfers.push_back(transfer);
      if (beat == 1) begin
        transfer.trans = 2'b01;
        transfer.address = ADDR_A_BASE + 12'h8;
        transfer.wdata = $urandom;
        transfers.push_back(transfer);
      end
    end
    for (int beat = 0; beat < 4; beat++) begin
      transfer = single(1'b0, ADDR_A_BASE + 12'(4 * beat), 0);
      transfer.trans = (beat == 0) ? 2'b10 : 2'b11;
      transfer.burst = 3'b001;
      transfers.push_back(transfer);
    end
    transfers.push_back(single(1'b1, ADDR_B_BASE + 12'h1c, 32'h5a));
    transfers.push_back(single(1'b0, ADDR_B_BASE + 12'h1c, 0));
    transfers.push_back(single(1'b1, ADDR_CTRL, 32'h6));
    transfers.push_back(single(1'b0, ADDR_CTRL, 0));
    ahb_run(transfers, responses);
    wait_loaded(2000.0, "bursts");

    // another slave holding the bus with wait states
    for (int pass = 0; pass < 20; pass++) begin
      transfers.delete();
      for (int i = 0; i < 6; i++) begin
        if ($urandom_range(1, 0))
          transfers.push_back(elsewhere($urandom_range(4, 0)));
        case ($urandom_range(3, 0))
          0: transfers.push_back(single(1'b1, ADDR_B_BASE + 12'(4 * $urandom_range(7, 0)), $urandom));
          1: transfers.push_back(single(1'b0, ADDR_B_BASE + 12'(4 * $urandom_range(7, 0)), 0));
          2: transfers.push_back(single(1'b1, 12'h7f0, $urandom));
          default: transfers.push_back(single(1'b0, ADDR_ID, 0));
        endcase
      end
      ahb_run(transfers, responses);
    end
    wait_loaded(2000.0, "other slave");

    // configuration write under load, with a bounded wait
    fill_banks();
    for (int pass = 0; pass < 3; pass++) begin
      fork
        run_traffic(120, 1'b1);
        begin
          wait_cycles(300);
          ahb_write(ADDR_CTRL, 32'((pass + 1) % 3) | 32'(pass << 2), error);
          start = $realtime;
          if (pass == 1) begin
            ahb_write(ADDR_A_BASE + 12'h8, 32'h40, error);
            ahb_write(ADDR_B_BASE + 12'h14, 32'h81, error);
          end
          wait_loaded(LOAD_BOUND + 40.0, "configuration write under load");
          loaded = $realtime - start;
          $display("configuration in force %0t ns after the write", loaded);
        end
      join
      wait_drained();
    end

    // AHB reset alone while another slave keeps the bus busy
    fork
      run_traffic(200, 1'b1);
      begin
        wait_cycles(200);
        fork
          pulse_hreset(HRESET_CYCLES * 3);
          begin
            #(4.5 * HCLK_PERIOD);
            transfers.delete();
            for (int i = 0; i < 6; i++) begin
              transfers.push_back(elsewhere($urandom_range(3, 0)));
              transfers.push_back(single(1'b1, ADDR_CTRL, 32'h2));
              transfers.push_back(single(1'b0, ADDR_ID, 0));
            end
            ahb_run(transfers, responses);
          end
        join
        transfers.delete();
        transfers.push_back(single(1'b0, ADDR_CTRL, 0));
        transfers.push_back(single(1'b0, ADDR_A_BASE + 12'h8, 0));
        ahb_run(transfers, responses);
        wait_loaded(LOAD_BOUND + 40.0, "AHB reset under load");
      end
    join
    wait_drained();

    // AHB reset while a load waits behind queued commands
    for (int pass = 0; pass < 4; pass++) begin
      fork
        run_traffic(60, 1'b1);
        begin
          wait_cycles(100);
          ahb_write(ADDR_CTRL, 32'h1d ^ 32'(pass), error);
          ahb_write(ADDR_B_BASE + 12'(4 * pass), 32'h33 + 32'(pass), error);
          #((2 * pass + 1) * HCLK_PERIOD);
          pulse_hreset(HRESET_CYCLES);
          wait_loaded(LOAD_BOUND + 40.0, "AHB reset during a held load");
          transfers.delete();
          transfers.push_back(single(1'b0, ADDR_CTRL, 0));
          transfers.push_back(single(1'b0, ADDR_B_BASE + 12'(4 * pass), 0));
          ahb_run(transfers, responses);
        end
      join
      wait_drained();
    end
  endtask

  task automatic test_tap();
    logic [63:0] value;
    logic [63:0] pattern;
    logic [3:0] codes [5] = '{4'b1111, 4'b0000, 4'b0110, 4'b1010, 4'b0111};
    bit tdo;

    // IDCODE straight from Test-Logic-Reset, then by instruction
    read_idcode_from_reset("after power-up");
    tap_instruction(IR_BYPASS);
    tap_instruction(IR_IDCODE);
    read_idcode("by instruction");

    // BYPASS for its own code and unused ones
    foreach (codes[i]) begin
      tap_instruction(codes[i]);
      pattern = {$urandom, $urandom};
      tap_data(33, pattern, value);
      if (value[0] !== 1'b0 || value[32:1] !== pattern[31:0])
        fail($sformatf("BYPASS shifted %h for %h", value[32:0], pattern[31:0]));
    end

    // MBIST_CTRL reads back, Test-Logic-Reset makes IDCODE the instruction
    mbist_control(5'b10100);
    tap_instruction(IR_MBIST_CTRL);
    tap_data(MBIST_CTRL_BITS, 64'b10100, value);
    if (value[4:0] !== 5'b10100)
      fail($sformatf("MBIST_CTRL reads %b", value[4:0]));
    tap_reset();
    read_idcode("after Test-Logic-Reset");
    read_idcode_paused();
    tap_instruction(IR_MBIST_CTRL);
    tap_data(MBIST_CTRL_BITS, 64'b0, value);
    if (value[4:0] !== 5'b0)
      fail($sformatf("MBIST_CTRL reads %b after Test-Logic-Reset", value[4:0]));

    // trst_n with tck stopped, then IDCODE at once
    tap_instruction(IR_BYPASS);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b1, tdo);
    tck_running = 1'b0;
    #(3 * TCK_PERIOD);
    pulse_trst();
    #(1.0);
    tck_running = 1'b1;
    read_idcode_from_reset("right after trst_n with tck stopped");
    tap_instruction(IR_MBIST_CTRL);
    tap_data(MBIST_CTRL_BITS, 64'b0, value);
    if (value[4:0] !== 5'b0)
      fail($sformatf("MBIST_CTRL %b after trst_n", value[4:0]));

    // trst_n alone during core and AHB traffic
    fill_banks();
    fork
      run_traffic(100, 1'b1);
      begin
        wait_cycles(100);
        pulse_trst();
        read_idcode_from_reset("after trst_n in traffic");
      end
    join
    wait_drained();
  endtask

  task automatic test_mbist();
    tap_reset();
    fill_banks();
    push_command(1, 2, 1'b1);
    wait_drained();
    mbist_start(1'b1, 0);
    mbist_finish(1'b1, 0, 60000.0);
    wait_ready(1000.0, "after memory BIST");
    fill_banks();
    run_traffic(24, 1'b1);
    wait_drained();
  endtask

  // CTRL writes as memory BIST returns the ports, core_clk stretched
  // A beat and a command wait on the ports, so both are taken on the reopening edge
  // with the beat first. The beat holds the only words of the command that are known
  // after the test, A word 1 of row 0 and B word 0 of tile 1.
  task automatic config_at_reopening();
    logic [63:0] captured;
    transfer_t transfers [$];
    response_t responses [$];
    fragment_t a_fragment;
    fragment_t b_fragment;
    bit error;
    real nominal;
    nominal = period_ns;
    period_ns = 2.5;
    a_fragment = distinct_fragment(8'h40);
    b_fragment = distinct_fragment(8'h80);
    set_bases(1, 0, 0);
    tap_instruction(IR_MBIST_CTRL);
    transfers.push_back(single(1'b1, ADDR_CTRL, 32'h01));
    transfers.push_back(single(1'b1, ADDR_CTRL, 32'h06));
    for (int step = 0; step < 16; step++) begin
      ahb_write(ADDR_CTRL, 32'h00, error);
      wait_loaded(2000.0, "CTRL before memory BIST");
      tap_data(MBIST_CTRL_BITS, 64'({3'd6, 1'b0, 1'b1}), captured);
      while (wr_ready !== 1'b0 || cmd_ready !== 1'b0)
        @(posedge core_clk);
      memory.forget_all();
      push_write({3'd1, 7'd2}, 2'b11, {a_fragment[128 +: 128], b_fragment[0 +: 128]}, 1'b0);
      push_command(5, 1, 1'b0);

      // the writes start one hclk period later in each step
      fork
        tap_data(MBIST_CTRL_BITS, 64'({3'd6, 1'b0, 1'b0}), captured);
        begin
          wait (tap_state == UPDATE_DR);
          #(HCLK_PERIOD * step);
          ahb_run(transfers, responses);
        end
      join
      wait_loaded(2000.0, "CTRL written as the ports reopen");
      wait_drained();
    end
    period_ns = nominal;
  endtask

  // CTRL written twice around a STATUS read as memory BIST returns the ports, core_clk stretched
  // the second write ends two to four hclk periods before the ports reopen, which each
  // attempt measures at the beat's acceptance for the next one.
  task automatic writes_at_reopening();
    real periods [5] = '{2.1, 2.6, 3.1, 3.6, 4.0};
    logic [31:0] values [2][3] = '{'{32'h00, 32'h10, 32'h18}, '{32'h10, 32'h08, 32'h00}};
    logic [63:0] captured;
    transfer_t transfers [$];
    fragment_t a_fragment;
    fragment_t b_fragment;
    bit error;
    bit landed;
    int hits;
    int initial_errors;
    int previous_errors;
    int pair;
    realtime updated;
    realtime taken;
    realtime reopening;
    realtime done;
    longint accepted;
    longint beats;
    real nominal;
    nominal = period_ns;
    hits = 0;
    initial_errors = errors;
    reopening = 30.0;
    a_fragment = distinct_fragment(8'h40);
    b_fragment = distinct_fragment(8'h80);
    set_bases(1, 0, 0);
    tap_instruction(IR_MBIST_CTRL);
    foreach (periods[p])
      for (int attempt = 0; attempt < 6 && errors == initial_errors; attempt++) begin
        previous_errors = errors;
        pair = attempt % 2;
        period_ns = periods[p];
        ahb_write(ADDR_CTRL, values[pair][0], error);
        wait_loaded(2000.0, "CTRL before memory BIST");
        tap_data(MBIST_CTRL_BITS, 64'({3'd6, 1'b0, 1'b1}), captured);
        while (wr_ready !== 1'b0 || cmd_ready !== 1'b0)
          @(posedge core_clk);
        memory.forget_all();
        push_write({3'd1, 7'd2}, 2'b11, {a_fragment[128 +: 128], b_fragment[0 +: 128]}, 1'b0);
        push_command(5, 1, 1'b0);
        accepted = commands_accepted;
        beats = writes_accepted;
        transfers.delete();
        transfers.push_back(single(1'b1, ADDR_CTRL, values[pair][1]));
        transfers.push_back(single(1'b0, ADDR_STATUS, 0));
        transfers.push_back(single(1'b1, ADDR_CTRL, values[pair][2]));
        fork
          tap_data(MBIST_CTRL_BITS, 64'({3'd6, 1'b0, 1'b0}), captured);
          begin
            wait (tap_state == UPDATE_DR);
            updated = $realtime;

            // the second write's data phase ends 8 to 10 ns after the call
            #(reopening - 9.0 - 2.0 * HCLK_PERIOD - HCLK_PERIOD * (attempt / 2));
            write_during_load(transfers, accepted, landed, done);
          end
          begin
            wait (tap_state == UPDATE_DR);
            while (writes_accepted == beats)
              @(posedge core_clk);
            taken = $realtime;
          end
        join
        reopening = taken - updated;
        hits += int'(landed);
        wait_loaded(2000.0, "CTRL written twice as the ports reopen");
        period_ns = nominal;
        wait_drained();
        if (errors != previous_errors)
          fail($sformatf("frames of the command not of CTRL = %h, written after %h during its load, %0.3f ns %s",
                         8'(values[pair][2]), 8'(values[pair][1]), taken - done,
                         $sformatf("before the ports reopened, core_clk %0.2f ns", periods[p])));
      end
    $display("%0d of the second CTRL writes landed in the load of the first", hits);
    if (hits == 0)
      fail("no second CTRL write landed in the load of the first");
  endtask

  task automatic test_mbist_traffic();
    logic [63:0] captured;
    int bank;

    // memory BIST asked for in the middle of the workload
    tap_reset();
    fill_banks();
    fork
      run_traffic(160, 1'b1);
      begin
        wait_cycles(250);
        mbist_start(1'b0, 2);
        mbist_finish(1'b0, 2, 20000.0);
      end
    join
    wait_ready(1000.0, "after memory BIST");
    fill_banks();
    run_traffic(60, 1'b1);
    wait_drained();

    // a command in flight, one queued and a write after them when BIST is asked for
    for (int pass = 0; pass < 2; pass++) begin
      bank = 5 + pass;
      mbist_control({3'(bank), 1'b0, 1'b0});
      tap_instruction(IR_MBIST_CTRL);
      fork
        tap_data(MBIST_CTRL_BITS, 64'({3'(bank), 1'b0, 1'b1}), captured);
        begin
          #(TCK_PERIOD * 8.5);
          for (int i = 0; i < 6; i++)
            push_command($urandom_range(127, 0), $urandom_range(31, 0), 1'b1);
          push_write({3'(bank), 7'd2}, 2'b11, random_wide(), 1'b1);
          push_command(0, 1, 1'b1);
          for (int i = 0; i < 8; i++)
            push_command($urandom_range(127, 0), $urandom_range(31, 0), 1'b1);
        end
      join
      mbist_finish(1'b0, bank, 20000.0);
      wait_ready(1000.0, "after memory BIST");
      fill_banks();
      run_traffic(16, 1'b1);
      wait_drained();
    end

    // trst_n stops a running test and returns the banks
    mbist_start(1'b0, 3);
    #(1500.0);
    pulse_trst();
    memory.forget_all();
    wait_ready(1000.0, "after trst_n stopped memory BIST");
    tap_reset();
    mbist_poll();
    if (mbist_status[0] !== 1'b0)
      fail("GRANT after trst_n");
    fill_banks();
    run_traffic(16, 1'b1);
    wait_drained();

    // a core reset stops the test, which starts again while ENABLE stays set
    mbist_start(1'b0, 4);
    #(2000.0);
    pulse_core_reset(CORE_RESET_CYCLES);
    memory.forget_all();
    mbist_poll();
    if (mbist_status[1] !== 1'b0 || mbist_status[9:2] !== 8'h00)
      fail($sformatf("memory BIST results not cleared by the core reset, status %b", mbist_status));
    mbist_finish(1'b0, 4, 20000.0);
    wait_ready(1000.0, "after memory BIST");
    fill_banks();
    run_traffic(16, 1'b1);
    wait_drained();

    config_at_reopening();
    writes_at_reopening();
  endtask

  // a write and a command held on the ports through a core reset
  task automatic core_reset_with_transfers(realtime phase);
    for (int i = 0; i < 6; i++) begin
      push_write(10'($urandom), 2'b01 << (i % 2), random_wide(), 1'b0);
      push_command($urandom_range(127, 0), $urandom_range(31, 0), 1'b0);
    end
    @(posedge core_clk);
    @(posedge core_clk);
    #(phase);
    if (wr_valid !== 1'b1 || cmd_valid !== 1'b1 || wr_ready !== 1'b1 || cmd_ready !== 1'b1)
      fail("both transfers not open when the reset is asserted");
    pulse_core_reset(CORE_RESET_CYCLES);
    wait_ready(1000.0, "after core reset");
    wait_drained();
  endtask

  task automatic test_resets();
    logic [31:0] data;
    bit error;
    transfer_t transfers [$];
    response_t responses [$];

    // every reset at its minimum length, alone, in the middle of traffic
    fill_banks();
    set_bases(0, 8'h40, 8'h40);
    set_bases(5, 8'h13, 8'h27);
    wait_loaded(2000.0, "bases");
    for (int pass = 0; pass < 3; pass++) begin
      fork
        run_traffic(80, 1'b1);
        begin
          wait_cycles(150 + 7 * pass);
          #(0.1 + 0.23 * pass);
          case (pass)
            0: pulse_core_reset(CORE_RESET_CYCLES);
            1: pulse_hreset(HRESET_CYCLES);
            default: pulse_trst();
          endcase
          push_command(1, 1, 1'b0);
          case (pass)
            0: push_write(10'h081, 2'b11, random_wide(), 1'b0);
            1: begin
              transfers.delete();
              transfers.push_back(single(1'b1, ADDR_B_BASE + 12'h4, 32'h21));
              transfers.push_back(single(1'b0, ADDR_B_BASE + 12'h4, 0));
              transfers.push_back(single(1'b0, ADDR_ID, 0));
              ahb_run(transfers, responses);
            end
            default: read_idcode_from_reset("right after trst_n");
          endcase
        end
      join
      wait_ready(1000.0, "after reset");
      wait_loaded(2000.0, "after reset");
      wait_drained();
      push_command(2, 3, 1'b1);
      wait_drained();
      fill_banks();
    end

    // the core's copy follows the AHB registers after a core reset alone
    set_bases(0, 8'h40, 8'h40);
    wait_loaded(2000.0, "bases");
    pulse_core_reset(CORE_RESET_CYCLES);
    push_command(3, 3, 1'b0);
    push_write(10'h001, 2'b11, random_wide(), 1'b0);
    push_command(0, 1, 1'b0);
    wait_drained();

    // core reset in each phase of a write and a command transfer with both valids high
    for (int phase = 0; phase < 8; phase++) begin
      core_reset_with_transfers((phase + 0.5) * period_ns / 8.0);
      fill_banks();
    end

    // all three together and in pairs, from random points of the traffic
    for (int pass = 0; pass < 6; pass++) begin
      fork
        run_traffic(60, 1'b1);
        begin
          wait_cycles($urandom_range(200, 20));
          // core edges fall on a 5 ps grid, so the reset never meets one
          #((5 * $urandom_range(170, 0) + 2) / 1000.0);
          fork
            if (pass != 1)
              pulse_core_reset(CORE_RESET_CYCLES);
            if (pass != 2)
              pulse_hreset(HRESET_CYCLES);
            if (pass != 3)
              pulse_trst();
          join
          tap_reset();
          read_idcode("after resets together");
        end
      join
      wait_ready(1000.0, "after resets together");
      wait_loaded(2000.0, "after resets together");
      wait_drained();
      fill_banks();
      ahb_read(ADDR_CTRL, data, error);
    end
    run_traffic(40, 1'b1);
    wait_drained();
  endtask

  // resets at minimum length in each cycle of the configuration crossing
  task automatic test_crossing();
    bit error;
    logic [31:0] data;
    real nominal;
    fill_banks();
    for (int step = 0; step < 90; step++) begin
      ahb_write((step % 2) ? ADDR_CTRL : ADDR_A_BASE + 12'(4 * (step % 8)),
                (step % 2) ? 32'($urandom_range(2, 0)) | 32'(step & 28) : $urandom, error);
      #(0.102 + 0.9 * (step / 3));
      case (step % 3)
        0: pulse_core_reset(CORE_RESET_CYCLES);
        1: pulse_hreset(HRESET_CYCLES);
        default: fork
          pulse_core_reset(CORE_RESET_CYCLES);
          pulse_hreset(HRESET_CYCLES);
        join
      endcase
      wait_ready(1000.0, "after a reset in the crossing");
      wait_loaded(2000.0, "after a reset in the crossing");
      push_command($urandom_range(127, 0), $urandom_range(31, 0), 1'b1);
      push_command($urandom_range(127, 0), $urandom_range(31, 0), 1'b1);
      wait_drained();
      ahb_read(ADDR_CTRL, data, error);
      ahb_read(ADDR_A_BASE + 12'(4 * (step % 8)), data, error);
    end

    // bus reset in each step of a load with core_clk stretched
    // 3.9 ns stays just under the longest core_clk period allowed while hreset_n can be asserted
    nominal = period_ns;
    for (int step = 0; step < 12; step++) begin
      period_ns = (step % 2) ? 3.9 : 2.4;
      wait_cycles(2);
      ahb_write(ADDR_CTRL, 32'h1d, error);
      ahb_write(ADDR_B_BASE + 12'(4 * (step % 8)), 32'h60 + 32'(step), error);
      #(0.3 + HCLK_PERIOD * (step / 2));
      pulse_hreset(HRESET_CYCLES);
      wait_loaded(2000.0, "bus reset in a load with core_clk stretched");
      ahb_read(ADDR_CTRL, data, error);
      ahb_read(ADDR_B_BASE + 12'(4 * (step % 8)), data, error);
      period_ns = nominal;
      push_command($urandom_range(127, 0), $urandom_range(31, 0), 1'b1);
      push_command($urandom_range(127, 0), $urandom_range(31, 0), 1'b1);
      wait_drained();
    end

    // registers written while a load is in progress
    write_during_reload();
    write_during_held_load();
  endtask

  // a CTRL write that lands in the reload after a core reset, with two commands waiting
  task automatic write_during_reload();
    int steps = 60;
    transfer_t transfers [$];
    bit error;
    bit landed;
    int hits;
    int initial_errors;
    int previous_errors;
    realtime released;
    realtime done;
    longint accepted;
    hits = 0;
    initial_errors = errors;
    transfers.push_back(single(1'b0, ADDR_STATUS, 0));
    transfers.push_back(single(1'b1, ADDR_CTRL, 32'h1e));
    for (int step = 0; step < steps && errors == initial_errors; step++) begin
      previous_errors = errors;
      ahb_write(ADDR_CTRL, 32'h16, error);
      wait_loaded(2000.0, "CTRL before the core reset");
      #(HCLK_PERIOD * (step % 5) / 5.0);
      fork
        pulse_core_reset(CORE_RESET_CYCLES);
        begin
          wait_cycles(READY_RESET_EDGES + 2);
          push_command($urandom_range(127, 0), $urandom_range(31, 0), 1'b0);
          push_command($urandom_range(127, 0), $urandom_range(31, 0), 1'b0);
        end
      join
      released = $realtime;
      accepted = commands_accepted;

      // the write's data phase ends 6 to 8 ns after the call
      #(2.0 + 2.0 * step / steps);
      write_during_load(transfers, accepted, landed, done);
      hits += int'(landed);
      wait_ready(1000.0, "after CTRL written in the reload");
      wait_loaded(2000.0, "CTRL written in the reload");
      wait_drained();
      if (errors != previous_errors)
        fail($sformatf("frames of a command not of CTRL = 1e, written in the reload %0.3f ns after core_rst_n rose",
                       done - released));
    end
    $display("%0d of the CTRL writes landed in the reload", hits);
    if (hits == 0)
      fail("no CTRL write landed in the reload");
  endtask

  // an A_BASE write that lands in a CTRL load held back by queued frames, core_clk stretched
  // at each period a load alone first shows by its STATUS reads where PENDING clears, and
  // the write's data phase then ends there, one hclk period before it, or one after it.
  task automatic write_during_held_load();
    real periods [5] = '{2.1, 2.6, 3.1, 3.6, 4.0};
    int offsets [4] = '{0, 0, -1, 1};
    transfer_t transfers [$];
    response_t responses [$];
    bit error;
    bit landed;
    int hits;
    int initial_errors;
    int previous_errors;
    realtime written;
    realtime load_end;
    realtime done;
    longint accepted;
    real nominal;
    nominal = period_ns;
    hits = 0;
    initial_errors = errors;
    load_end = 0.0;
    foreach (periods[p])
      foreach (offsets[attempt]) begin
        if (errors != initial_errors)
          break;
        previous_errors = errors;
        ahb_write(ADDR_CTRL, 32'h00, error);
        ahb_write(ADDR_A_BASE + 12'h14, 32'h00, error);
        wait_loaded(2000.0, "registers before a held load");
        period_ns = periods[p];
        for (int i = 0; i < 8; i++)
          push_command($urandom_range(127, 0), $urandom_range(31, 0), 1'b0);
        wait_cycles(12);
        transfers.delete();
        transfers.push_back(single(1'b1, ADDR_CTRL, 32'h09));
        ahb_run(transfers, responses);
        written = responses[0].done;

        // the load cannot end while accepted frames are outstanding, so a count taken
        // then misses no command accepted after the load
        wait_cycles(8);
        accepted = frames_pending() ? commands_accepted : -1;
        transfers.delete();
        if (attempt == 0) begin
          for (int i = 0; i < 200; i++)
            transfers.push_back(single(1'b0, ADDR_STATUS, 0));
          ahb_run(transfers, responses);
          load_end = -1.0;
          foreach (responses[i])
            if (load_end < 0.0 && responses[i].rdata[0] === 1'b0)
              load_end = responses[i].done - written;
          if (load_end < 0.0)
            fail($sformatf("held load: STATUS.PENDING still set %0.3f ns after the CTRL write",
                           responses[$].done - written));
        end else begin
          // the write's data phase ends 6 to 8 ns after the call
          #(written + load_end + HCLK_PERIOD * offsets[attempt] - 7.0 - $realtime);
          transfers.push_back(single(1'b0, ADDR_STATUS, 0));
          transfers.push_back(single(1'b1, ADDR_A_BASE + 12'h14, 32'h80 + 32'(attempt)));
          write_during_load(transfers, accepted, landed, done);
          hits += int'(landed);
        end
        wait_loaded(2000.0, "A_BASE written in a held load");
        period_ns = nominal;
        wait_drained();
        if (errors != previous_errors)
          fail($sformatf("frames of a command not of A_BASE[5] = %h, written in a held CTRL load %0.3f ns after it, %s",
                         8'h80 + 8'(attempt), done - written, $sformatf("core_clk %0.2f ns", periods[p])));
      end
    $display("%0d of the A_BASE writes landed in a held load", hits);
    if (hits == 0)
      fail("no A_BASE write landed in a held load");
  endtask

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(0.17);
    forever
      #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(0.61);
    forever
      #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  initial begin
    #(3.3);
    forever begin
      #(TCK_PERIOD / 2.0);
      if (tck_running || tck)
        tck = ~tck;
    end
  end

  // watchdog
  initial begin
    #(400us);
    $display("BENCH FAIL: watchdog at %0t ns, core cycle %0d", $realtime, cycle);
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    versions.push_back(registers);
    for (int tile = 0; tile < TILES; tile++)
      frame_cycle[tile] = 0;

    // all resets together at power-up
    #(30.0);
    fork
      begin
        #(TRST_LENGTH);
        trst_n = 1'b1;
      end
      begin
        #(HRESET_CYCLES * HCLK_PERIOD);
        hreset_n = 1'b1;
      end
      begin
        wait_cycles(CORE_RESET_CYCLES);
        #(0.3);
        checking = 1'b1;
        core_rst_n = 1'b1;
      end
    join
    check_monitor();
    wait_ready(1000.0, "after power-up");
    wait_loaded(2000.0, "after power-up");

    case (test_name)
      "workload": test_workload();
      "formats": test_formats();
      "ordering": test_ordering();
      "ahb": test_ahb();
      "tap": test_tap();
      "mbist": test_mbist();
      "mbist_traffic": test_mbist_traffic();
      "resets": test_resets();
      "crossing": test_crossing();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_drained();
    $display("%0d frames checked, %0d commands and %0d write beats accepted in %0d core cycles",
             frames_checked, commands_accepted, writes_accepted, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
