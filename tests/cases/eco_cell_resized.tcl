source $::env(ECO_GOOD_EDITS)
[[ord::get_db_block] findInst _23503_] swapMaster [[ord::get_db] findMaster AND3x1_ASAP7_75t_L]
