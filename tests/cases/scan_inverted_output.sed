# Chain 0 of the lane ends in an inverter in place of its port buffer, so its output has the wrong polarity
s/^\( *\)BUFx[0-9]*f*_ASAP7_75t_[A-Z]* scan_chain0_out_buffer /\1INVx2_ASAP7_75t_R scan_chain0_out_buffer /
