# Broken floorplan for the floorplan check

# Turn bank 0 upside down
/g_bank\\\[0\\\]\.u_bank\.u_sram\.u_sram RM_/ s/) FS ;/) S ;/

# Move the tearing-effect pad to an unused west site
/^    - u_pad_te / s/( \([0-9]*\) [0-9]* )/( \1 1633000 )/

# Move a scan-enable buffer into the guard band
/^    - scan_enable_buffer_1_0 / s/( [0-9]* [0-9]* )/( 500000 2000000 )/

# Cut the first scan connection of the netlist
0,/ SCD )/ s/ ( [^()]* SCD )//
