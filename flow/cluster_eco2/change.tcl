# clear and hold at the cluster, on release 1.3's routed cluster
# both changes drop a term, so each is one pin of a released gate moved to a net that
# the same gate reads on another pin already, and no spare is needed

# apb slave, pclk: a write of 3 to COMMAND is no longer refused
# u_apb_slave/_213_ is the writable-register decode, p4 | p2 & p3 & p5 | p2 & !p5 & A3 over
# paddr[5:2]; A3 took the inverted reserved-value compare (index 3 with pwdata[1:0] of 3)
# and now takes paddr[2], as its A1 does, so that the term is p2 & !p5
disconnect u_apb_slave/_213_ A3
connect u_apb_slave/_213_ A3 net3

# the compare's inverter (u_apb_slave/_212_) is left with no load and its AND4 (_211_) feeds
# only it; both stay in place with their inputs connected, and the inverter's output is
# opened so that its net goes with its wire
disconnect u_apb_slave/_212_ Y

# core registers, clk: a launch clears COMMAND bit 0 whatever bit 1 holds
# _4665_ gives the hold term of command[0], (!launch_now | command[1]) & !write & command[0];
# its A2 leaves command[1] (_4226_) for !launch_now (_4402_), which its A1 reads already
disconnect _4665_ A2
connect _4665_ A2 _4402_
