# Top global-route hook: antenna repair with margin on the long wires to the lanes and SRAMs
repair_antennas -iterations 5 -ratio_margin 30
