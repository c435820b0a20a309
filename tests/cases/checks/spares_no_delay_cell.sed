# Spare clusters without a delay cell

# Drop the delay cell of every cluster
/^COMPONENTS /,/^END COMPONENTS/{
/^ *- spare_c[0-9]*_delay_0 /d
}
