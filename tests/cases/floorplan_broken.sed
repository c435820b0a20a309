# Broken floorplan for the floorplan check

# Turn bank 0 upside down
/g_bank\\\[0\\\]\.u_bank\.u_sram\.u_sram RM_/ s/) FS ;/) S ;/

# Move the tearing-effect pad to an unused west site
/^    - u_pad_te / s/( \([0-9]*\) [0-9]* )/( \1 1699000 )/

# Move a scan-enable buffer into the guard band east of the front end
/^    - scan_enable_buffer_1_0 / s/( [0-9]* [0-9]* )/( 680160 2100000 )/

# Move a packet-layer register into the channel of banks 0 and 1
/^    - u_core\.u_packet_layer\.u_pkt_parse\.crc_left\\\[0\\\]/ s/( [0-9]* [0-9]* )/( 700000 750000 )/

# Move a DOUT register of bank 4 out into the spine
/^    - u_core\.u_line_store\.g_bank\\\[4\\\]\.u_bank\.dout_reg\\\[0\\\]/ s/( [0-9]* [0-9]* )/( 1400000 1300000 )/

# Cut the first scan connection of the netlist, on whichever chain holds it
0,/ SCD )/ s/ ( [^()]* SCD )//

# Move bank 4 one site east, off the gcell grid
/g_bank\\\[4\\\]\.u_bank\.u_sram\.u_sram RM_/ s/( 1576800 /( 1577280 /

# Move a spare flip-flop of cluster 37 into the front end's guard band
/^    - spare_c37_flop_0 / s/( [0-9]* [0-9]* )/( 690240 2150820 )/

# Turn the XOR of spare cluster 5 into a third NAND2
/^    - spare_c05_xor2_0 / s/ sg13g2_xor2_1 / sg13g2_nand2_1 /

# Move a tie of spare cluster 18 into the halo of bank 3
/^    - spare_c18_tiehi_0 / s/( [0-9]* [0-9]* )/( 700320 1576260 )/

# Rename a spare inverter off the naming pattern
s/spare_c44_inv_1 /spare_c4_inv_1 /g

# Drive a scan input of a lane register from a spare flip-flop
s/( u_core\.g_lane\\\[0\\\]\.u_lane_rx\.dly_code\\\[2\\\]\$_DFF_PN0_ SCD )/& ( spare_c12_flop_1 Q )/

# Take a spare flip-flop's scan enable off its tie, and another one's reset off its net
s/ ( spare_c12_flop_0 SCE )//
s/ ( spare_c12_flop_1 RESET_B )//

# Take a spare buffer's input off its tie
s/ ( spare_c20_buf_0 A )//

# Move a spare flip-flop's reset from its domain's synchronized reset onto a register's output
s/ ( spare_c14_flop_0 RESET_B )//
s/^\(    - u_core\.g_lane\\\[2\\\]\.u_lane_rx\.dly_code\\\[3\\\] \)(/\1( spare_c14_flop_0 RESET_B ) (/
