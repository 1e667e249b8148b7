# B0 change 2: sticky all-busy bit STATUS[3] on a spare flop
# all_busy_seen is set while dev_waiting and all_busy are high, cleared by a register write to STATUS
# (word 3) with bit 3 of the data at 1, and read through bit 3 of the read-data register.

set change change2

# Taps, all register outputs (QN, so each one is the inverted register value)
# The all-busy flop is the top bit of the active-flip count, which equals "all entries taken" at 8
# entries, so synthesis keeps one flop for both.
set dev_valid_n [register_output u_lookup.dev_valid_reg]
set all_busy_n [register_output u_flip_engine.active_flips\[3\]_reg]
set access_n [register_output u_reg_cdc.core_access_q_reg]
set write_enable_n [register_output u_reg_cdc.core_we_q_reg]
set data_3_n [register_output u_reg_cdc.core_wdata_q\[3\]_reg]
foreach bit {2 3 4 5 6 7} {
  set address_n($bit) [register_output u_reg_cdc.core_addr_q\[$bit\]_reg]
}

# Read-data register
# rdata_q[3] takes the read value while access is high and holds otherwise, and A0 reads STATUS[3] as
# 0. Its D input therefore takes D | (access & word 3 & all_busy_seen), after any hold buffers.
set read_flop [find_inst u_regs.rdata_q\[3\]_reg]
set read_data [[$read_flop findITerm D] getNet]

# Spare flop on a core_clk leaf and a scan chain, nearest to the read-data register
set point [centre $read_flop]
set flop [take_spare $change flop $point]
set clock_net [[$flop findITerm CLK] getNet]
while {[driver_of $clock_net] ne "NULL"} {
  set clock_net [[lindex [input_pins [[driver_of $clock_net] getInst]] 0] getNet]
}
set scan_in [[$flop findITerm SI] getNet]
if {[lsearch [lmap bterm [$clock_net getBTerms] { $bterm getName }] core_clk] < 0 || $scan_in eq "NULL" ||
    [[$flop findITerm QN] getNet] eq "NULL"} {
  error "b0: spare flop [$flop getName] is not on a core_clk leaf and a scan chain"
}
set seen_n [[$flop findITerm QN] getNet]

# Address decode and clear
# clear = write & word 3 & data[3], word 3 being address bits 7:2 at 000011.
set high_1 [spare_gate $change nand2 $point [list A $address_n(7) B $address_n(6)]]
set high_2 [spare_gate $change nand2 $point [list A $address_n(5) B $address_n(4)]]
set high_zero [spare_nor $change $point $high_1 $high_2]
set low_ones [spare_nor $change $point $address_n(3) $address_n(2)]
set word_n [spare_gate $change nand2 $point [list A $high_zero B $low_ones]]
set write [spare_nor $change $point $access_n $write_enable_n]
set word_data [spare_nor $change $point $word_n $data_3_n]
set clear_n [spare_gate $change nand2 $point [list A $write B $word_data]]

# Next state
# D = ~rst & (set | (seen & ~clear)), so a set in the cycle of the clearing write wins.
set set [spare_nor $change $point $dev_valid_n $all_busy_n]
set seen [spare_gate $change inv $point [list A $seen_n]]
set hold_n [spare_gate $change aoi21 $point [list A1 $seen A2 $clear_n B $set]]
set reset [nearest_tap [core_reset_tree] 0 [centre $flop]]
set next [spare_nor $change $point $reset $hold_n]
$flop setDoNotTouch 0
reconnect [$flop findITerm D] $next

# Read term
set read_seen [spare_nor $change $point $word_n $seen_n]
set access [local_tap $change [net_tree $access_n] 1 $point]
set read_n [spare_gate $change aoi21 $point [list A1 $access A2 $read_seen B $read_data]]
reconnect [$read_flop findITerm D] [spare_gate $change inv $point [list A $read_n]]
