# Group 2 gains a register after its E3 word address: each merged_word flop drives a new flop and inverter
/^  DFFHQNx1_ASAP7_75t_[A-Z]* \\g_group\[2\]\.u_bloom_group\.merged_word\[[0-9]*\]\$_DFF_P_  ($/{
N
N
N
N
s/^\(  DFFHQNx1_ASAP7_75t_[A-Z]* \\g_group\[2\]\.u_bloom_group\.merged_word\[\([0-9]*\)\]\$_DFF_P_  (\n    \.CLK(\([^\n]*\)),\n    \.D([^\n]*),\n    \.QN(\)\([^\n]*\))\n  );$/\1\\g_group[2].u_bloom_group.extra_stage[\2] )\n  );\n  DFFHQNx1_ASAP7_75t_R \\g_group[2].u_bloom_group.extra_stage[\2]$_DFF_P_  (\n    .CLK(\3),\n    .D(\\g_group[2].u_bloom_group.extra_stage[\2] ),\n    .QN(\\g_group[2].u_bloom_group.extra_inverted[\2] )\n  );\n  INVx1_ASAP7_75t_R \\g_group[2].u_bloom_group.extra_inverter[\2]  (\n    .A(\\g_group[2].u_bloom_group.extra_inverted[\2] ),\n    .Y(\4)\n  );/
}
