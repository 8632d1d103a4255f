# Metal-only edits of the routed level, applied in order by flow/eco.tcl
#
#   net NAME                        a new signal net, with no pins yet
#   connect INSTANCE PIN NET        moves the pin onto NET, off the net that it was on
#   disconnect INSTANCE PIN         leaves the pin open
#
# Names are written as the routed DEF gives them (u_cordic.iteration\[2\]...). A spare cell's
# input comes off its tie net (spare_NN_low or spare_NN_high) by a connect to its new net, and
# goes back by a connect to the tie net. Words after a # are ignored.
