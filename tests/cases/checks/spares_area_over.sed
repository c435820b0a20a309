# Spare cells three times over

# Add two copies of every spare cell in its own place
/^COMPONENTS /,/^END COMPONENTS/{
/^ *- spare_c[0-9]*_/{
p
s/^\( *- spare_c[0-9]*_[^ ]*\) /\1_copy /
p
s/_copy /_copy_again /
}
}
