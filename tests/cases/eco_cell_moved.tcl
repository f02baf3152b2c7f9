source $::env(ECO_GOOD_EDITS)
set spare [[ord::get_db_block] findInst spare_host_inv_15]
lassign [$spare getLocation] x y
$spare setLocation [expr {$x + 216}] $y
