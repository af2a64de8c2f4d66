# second round: the first round's repairs on the first round's routed
# database, extracted again
set eco_round 2
source eco/round1.tcl
