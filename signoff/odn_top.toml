include = "signoff/odn_top.limits.toml"
design = "designs/odn_top.json"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "odn_monitor"
lef = "views/odn_monitor.lef"
lib = { slow = "views/odn_monitor_ss.lib", typical = "views/odn_monitor_tt.lib", fast = "views/odn_monitor_ff.lib" }
model = ["tb/odn_monitor_model.sv"]

[[macro]]
name = "odn_tile"
lef = "build/odn_tile/views/odn_tile.lef"
gds = "build/odn_tile/views/odn_tile.gds"
lib = { slow = "build/odn_tile/views/odn_tile_slow.lib", typical = "build/odn_tile/views/odn_tile_typical.lib", fast = "build/odn_tile/views/odn_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; scan_en and scan_mode are 0 in functional use"

[files]
synth = "build/odn_top/synth.v"
odb = "build/odn_top/results/6_final.odb"
gds = "build/odn_top/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/odn_top/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/odn_top/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/odn_top/shift.sdc"]

[[timing.port]]
name = ["trst_n"]
modes = ["func", "mbist", "shift"]
input_ns = [1.0, 5.0]

# structure: the AHB port is the full AMBA 3 AHB-Lite slave port, but the
# registers are 32-bit words with at most 8 bits of data each

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[8]", "ahb_hrdata[9]", "ahb_hrdata[10]",
  "ahb_hrdata[11]", "ahb_hrdata[12]", "ahb_hrdata[13]", "ahb_hrdata[14]",
  "ahb_hrdata[15]", "ahb_hrdata[16]", "ahb_hrdata[20]", "ahb_hrdata[21]",
  "ahb_hrdata[22]", "ahb_hrdata[23]", "ahb_hrdata[25]", "ahb_hrdata[28]",
  "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]"]
reason = "read data bits 8 to 31 that are 0 in every register; the block identifier 0x0D0E0001 drives the others"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "ahb_hwdata[8]",
  "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]",
  "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]",
  "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]",
  "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]",
  "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]",
  "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "a single-word slave: bursts are taken beat by beat, protection is not checked, BUSY and IDLE alike start no transfer, and no register holds more than 8 bits of write data"

# crossings: core_clk, hclk and tck are unrelated

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1"]
reason = "the core reset is asserted asynchronously and released through a two-stage synchroniser on core_clk"

[[crossing]]
scheme = "reset"
from = ["hreset_n"]
to = ["u_ahb.u_reset_sync.stage1"]
reason = "the bus reset is asserted asynchronously and released through a two-stage synchroniser on hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request", "u_ahb.busy"]
to = ["u_ahb.u_request_sync.stage1"]
reason = "the configuration load request and the bus side's busy flag, each a level held until the other side answers, into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.acknowledge", "u_ahb.load_needed"]
to = ["u_ahb.u_acknowledge_sync.stage1"]
reason = "the core side's acknowledge and load-needed levels back into hclk, closing the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.snapshot_schedule", "u_ahb.snapshot_a_transposed", "u_ahb.snapshot_b_transposed",
  "u_ahb.snapshot_fp8", "u_ahb.snapshot_a_base", "u_ahb.snapshot_b_base"]
to = ["u_ahb.cfg_schedule", "u_ahb.cfg_a_transposed", "u_ahb.cfg_b_transposed", "u_ahb.cfg_fp8",
  "u_ahb.cfg_a_base", "u_ahb.cfg_b_base"]
reason = "the configuration snapshot is written only with request and acknowledge low and is copied into core_clk on the synchronised request, so it is stable while the copy is taken"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_control"]
to = ["u_mbist.u_control_sync.stage1"]
reason = "the MBIST enable, all-banks and bank bits of the TAP's control register into core_clk, each bit through its own two stages; a test starts only when the synchronised value has held for two edges, and the TAP changes it at most once in three tck cycles, so the bank choice is never a mixture of two updates"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.status_busy", "u_mbist.status_done", "u_mbist.status_fail", "u_mbist.status_tested",
  "u_seq.mbist_grant"]
to = ["u_tap.u_status_sync.stage1"]
reason = "MBIST status into tck, each bit through its own two stages; the fail and tested bits stop changing 32 core_clk cycles before done rises, and the TAP reads them after done"
