# Lane 3 takes a copy of the lane whose quarter divider output is inverted, so its clock starts two core cycles late
s/^\( *\)lucca_lane u_lane3 /\1lucca_lane_inverted u_lane3 /
s/^module lucca_lane /module lucca_lane_inverted /
/ \\u_clocking\.u_divider\.u_flop  *(/,/;/ s/\.QN(\([^)]*\))/.QN(divider_level_inverted)); INVx1_ASAP7_75t_R divider_start_inverter (.A(divider_level_inverted), .Y(\1)/
