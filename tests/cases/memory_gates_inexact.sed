# bad input for the memory clock gates' assertions: a bank's gates miss the held read after a stall,
# and the next-pointer macro's read gate never opens
s/^\(        \.enable      \)(chip_enable),$/\1(write_here | read_here),/
s/^\(    \.enable      \)(read_valid),$/\1(1'b0),/
