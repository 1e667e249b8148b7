# expect: chain 3 starts at nothing
[[ord::get_db_block] findBTerm {scan_in[3]}] disconnect
