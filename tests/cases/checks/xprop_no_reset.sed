# Take every flip-flop off its reset net
s/( [^ ()]* RESET_B ) //g
