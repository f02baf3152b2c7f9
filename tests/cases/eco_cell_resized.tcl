source $::env(ECO_GOOD_EDITS)
[[ord::get_db_block] findInst _23676_] swapMaster [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
