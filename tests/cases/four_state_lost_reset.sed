# The AXI slave's read response valid loses its reset
/^ *r_valid <= 1'b0;$/d
