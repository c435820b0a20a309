# Broken floorplan for the floorplan check

# Turn bank 0 upside down
/g_bank\\\[0\\\]\.u_bank\.u_sram\.u_sram RM_/ s/) FS ;/) S ;/

# Move the tearing-effect pad to an unused west site
/^    - u_pad_te / s/( \([0-9]*\) [0-9]* )/( \1 1699000 )/

# Move a scan-enable buffer into the guard band
/^    - scan_enable_buffer_1_0 / s/( [0-9]* [0-9]* )/( 500000 2100000 )/

# Move a packet-layer register into the channel of banks 0 and 1
/^    - u_core\.u_packet_layer\.u_pkt_parse\.crc_left\\\[0\\\]/ s/( [0-9]* [0-9]* )/( 700000 750000 )/

# Move a DOUT register of bank 4 out into the spine
/^    - u_core\.u_line_store\.g_bank\\\[4\\\]\.u_bank\.dout_reg\\\[0\\\]/ s/( [0-9]* [0-9]* )/( 1400000 1300000 )/

# Cut the first scan connection of the netlist
0,/ SCD )/ s/ ( [^()]* SCD )//

# Move bank 4 one site east, off the gcell grid
/g_bank\\\[4\\\]\.u_bank\.u_sram\.u_sram RM_/ s/( 1576800 /( 1577280 /
