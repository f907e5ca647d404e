# Registers whose clock pin takes one delay buffer in the patch stage (flow/cms/patch.tcl, delay_clock_pins)
#
# Sign-off's clocks check holds each register on a port path of a clock within 5% of the period (46.9 ps) of their
# mean arrival. In run cms-22 the first register of scan chain 16, on a path from port scan_in[16], sat 47.7 ps ahead
# of the mean of the core clock's 15 port registers at SS in func (517.2 ps against 564.9 ps, the mean of the early and
# late arrivals), on the bloom group's leaf, which the tree clocks before the rotation unit's registers. Its hold slack
# is 183.4 ps from that port and 230.0 ps from its data input at SS, and a BUFx2 in front of its clock pin moved its
# arrival by 18.9 ps in a trial on that run's extraction.
set clock_delay_registers [list {g_group[2].u_bloom_group.data_codeword[19]$_DFF_P_}]
