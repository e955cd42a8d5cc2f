set macro_gap -20.16
