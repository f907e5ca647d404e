# Every setup slack leaves the JSON, the crossings' included
s/"setup_slack_ps": [^,}]*, //g
