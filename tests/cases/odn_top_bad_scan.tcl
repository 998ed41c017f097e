# Known bad scan stitching for the top check at placement: each fault below
# must be reported by name (odn_top_bad_scan.expected).
set case_block [ord::get_db_block]
# chain 39 ends on a synchronizer's first stage
set case_flop [$case_block findInst {u_ahb.u_acknowledge_sync.stage1\[0\]$_DFF_P_}]
[$case_block findBTerm {scan_out[39]}] connect [[$case_flop findITerm QN] getNet]
# chain 33 loses its scan output
[$case_block findBTerm {scan_out[33]}] connect [odb::dbNet_create $case_block spare_scan_out]
# tile 2's third chain leaves its port
set case_tile [$case_block findInst {g_tile\[2\].u_tile}]
[$case_tile findITerm {scan_in[2]}] connect [odb::dbNet_create $case_block spare_scan_in]
