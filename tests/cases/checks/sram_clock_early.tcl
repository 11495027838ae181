# check: clock_tree
# expect: from u_weights.u_table.u_ram/clk (
# The weight table's clock pin moves from its own buffers to the clk port net, ahead of every register.
set block [ord::get_db_block]
set clock [[$block findInst u_weights.u_table.u_ram] findITerm clk]
$clock disconnect
$clock connect [[$block findBTerm clk] getNet]
