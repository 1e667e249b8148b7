s/next_state = \([a-z_]*\) ? \(FLIP_[A-Z_]*\) : \(FLIP_[A-Z_]*\);/next_state = flip_state_t'(\1 ? \2 : \3);/
s/request\[q\]\.addr\[PAGE_LSB +: PAGE_BITS\]/request[q][SLOT_BITS + MASK_BITS + PAGE_LSB +: PAGE_BITS]/
s/request\[q\]\.write/request[q][$bits(request_t) - 1]/
