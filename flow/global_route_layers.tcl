# Capacity of the upper layers for the global router, read by the global route
# and ECO stages after routing_setup.
#
# M6 is the only horizontal layer over the macro field, whose macros block M1
# to M4, so every net between the west and east halves of the block crosses
# the field on M6 or goes round it. The pass-through bus alone puts 64 nets
# on each 10 um of the field's height. With the M6 straps and the 0.25
# adjustment of routing_setup the global router gave M6 about 4.6 tracks per
# 0.57 um cell, and on the tree stage database of run kept_guides it routed
# the 5,101 nets of 60 um span or more 1.66 times their half perimeter
# (median; 1.75 for the 1,551 over 100 um), with 28% of the long nets' wire on
# M2 and M3. With M6 and M7 derated by 0.05 the same routing gave 1.47 and
# 1.45, the pass-through nets 1.24 against 1.72 with 58% of their wire on M6
# and M7 against 33%, and 21.6% of the long nets' wire on M2 and M3; total
# wire fell from 1,708,533 to 1,587,611 um and the routing time from 45 to 19
# minutes. M6 and M7 hold no cell pins, so the detailed router needs little
# of their capacity held back for pin access.
set_global_routing_layer_adjustment M6-M7 0.05
