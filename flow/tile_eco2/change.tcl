# clear and hold in the sequencer of release 1.3's tile
# command bit 1 reaches the sequencer as _1256_ (inverted), bit 0 as _1255_

# consume for every accepted command but a plain hold
# _0988_ is !command[1] & accept & rst_n; its first input takes !command[1] | command[0]
set either [spare or2 -loads {u_sequencer/_0988_/A} -nets {_1256_ _1255_}]
new_net eco2_consume_command
disconnect $either A
disconnect $either B
connect $either A _1256_
connect $either B _1255_
connect $either Y eco2_consume_command
disconnect u_sequencer/_0988_ A
connect u_sequencer/_0988_ A eco2_consume_command

# clear takes command bit 0 alone
# _0987_ is accept & !command[1] & command[0] | clear & !accept, so its middle input is tied
# high; a pin added to _1255_ there moved its wire's via up to M5 beside _0987_
disconnect u_sequencer/_0987_ A2
tie u_sequencer/_0987_ A2 high $either
