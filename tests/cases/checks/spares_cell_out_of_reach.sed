# Logic cell out of spare reach

# Move the byte reset synchronizer to the die's south-west corner
/^COMPONENTS /,/^END COMPONENTS/{
s/^\( *- u_core\.u_clk_rst\.u_byte_reset_sync\.stage2_reg\$_DFF_PN0_ [^(]*\)( -*[0-9]* -*[0-9]* )/\1( 20000 20000 )/
}
