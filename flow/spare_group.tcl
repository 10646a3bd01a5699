# spare cells of release 1.3, read by both levels' spare settings

# a group: the gates that small fixes use, a tie of each level, and a scan flip-flop
# each gate input goes to the group's tie named beside it, so that every output is constant
set spare_flavour R
set spare_gates {
  nand2a {NAND2x1 high}
  nand2b {NAND2x1 high}
  nor2a {NOR2x1 low}
  nor2b {NOR2x1 low}
  and2 {AND2x2 high}
  or2 {OR2x2 low}
  inva {INVx1 low}
  invb {INVx1 high}
  buf {BUFx2 low}
  aoi21 {AOI21x1 high}
  oai21 {OAI21x1 low}
  ao22 {AO22x1 low}
  xor2 {XOR2x2 low}
}
set spare_ties {tiehi TIEHIx1 tielo TIELOx1}

# the scan flip-flop takes the ungated clock and joins the chain of the logic around it;
# its data input is tied low
set spare_scan_flop {sdff SDFHx1}

# a pair with an asynchronous reset, of the reset synchronizers' kind, kept off the chains
set spare_reset_flops {rsta DFFASRHQNx1 rstb DFFASRHQNx1}
