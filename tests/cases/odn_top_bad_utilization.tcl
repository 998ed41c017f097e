# a buffer left unplaced
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
odb::dbInst_create [ord::get_db_block] $buffer unplaced_buffer
