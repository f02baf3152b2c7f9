source $::env(ECO_GOOD_EDITS)
odb::dbInst_destroy [[ord::get_db_block] findInst _23647_]
