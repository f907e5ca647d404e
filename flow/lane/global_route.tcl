# Lane global-route hook: antenna repair with margin, since the top's wires join the lane's pins on M4 and above
repair_antennas -iterations 5 -ratio_margin 30
