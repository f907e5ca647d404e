# The lane's net of key_data[0] loses its port, so the top's nets reach the lane pins and no lane net
/^\*P key_data\[0\] I$/d
