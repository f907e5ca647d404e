# The top's nets lose every lane's key_data[0] pin, so the lane's port net reaches no top net
/^\*I \*[0-9]*:key_data\[0\] I \*D lucca_lane$/d
