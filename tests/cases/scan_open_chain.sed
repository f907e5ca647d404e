# Chain 1 of the lane is cut at its input buffer, which is tied low
/ scan_chain1_in_buffer (/,/;/ s/\.A([^)]*)/.A(1'b0)/
