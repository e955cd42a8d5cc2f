# a die one site wider than the slot allows
set die_width 2880.48
