source $::env(ECO_GOOD_EDITS)
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster INVx1_ASAP7_75t_R] eco_extra
