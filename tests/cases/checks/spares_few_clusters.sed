# Spare clusters without a multiplexer

# Drop the multiplexer of every cluster
/^COMPONENTS /,/^END COMPONENTS/{
/^ *- spare_c[0-9]*_mux2_0 /d
}
