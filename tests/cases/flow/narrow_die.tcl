# a die of whole sites and rows at 1.603:1, more than 2 % off the planned 1.7:1
set die_width 3600.00
