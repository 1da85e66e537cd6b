# expect: pins
# wr_valid moved to the west edge, beside the spine

set pin [lindex [[[ord::get_db_block] findBTerm wr_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M4] 0 100000 84 100024
