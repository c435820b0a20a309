# Pixel flip-flop far from every pixel spare flip-flop

# Move the timing generator's DE register among lane 2's registers in the west band
/^COMPONENTS /,/^END COMPONENTS/{
s/^\( *- u_core\.u_scan_out\.u_timing\.de\$_DFF_PN0_ [^(]*\)( -*[0-9]* -*[0-9]* )/\1( 376320 1980720 )/
}
