# The ECO's second round: the script of the first round (flow/dfe_top/eco.tcl) on the first round's database and
# its extraction (make rule build/dfe_top/eco.spef).
set eco_input eco
set eco_output eco2
source flow/dfe_top/eco.tcl
