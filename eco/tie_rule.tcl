# Tie sharing rule

# Hold each shared tie to the Liberty fanout limit and to a short local net
set tie_fanout 8
set tie_reach_um 50
