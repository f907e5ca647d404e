# Group 1 loses its E2 data register: each fixed_data flop becomes an inverter, which keeps the polarity of QN
/^  DFFHQNx1_ASAP7_75t_[A-Z]* \\g_group\[1\]\.u_bloom_group\.fixed_data\[[0-9]*\]\$_DFF_P_  ($/{
N
N
N
s/DFFHQNx1_ASAP7_75t_[A-Z]*/INVx1_ASAP7_75t_R/
s/\n    \.CLK([^\n]*),//
s/\.D(/.A(/
s/\.QN(/.Y(/
}
