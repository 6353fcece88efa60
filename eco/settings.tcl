# detailed route of the patch
# The router ends with its pass 8, as in the flow's ECO stage, ahead of the stubborn-tiles pass whose memory grew
# past the machine's.
set eco_patch_end_iteration 8
# attempts when the router stops on a pin without access point, and the reach (um) around that pin within which
# every cell's nets are routed afresh
set eco_patch_route_attempts 4
set eco_patch_retry_reach 5.0
# patch rounds, in the order that make applies eco/mover_error.patch and eco/register_guard.patch to the sources
set eco_rounds {answers guard}
# register values under which each round's change is off, for the planner's substitution (eco/netlist_patch.py
# --assume): with no entry's error bit set, no answer pending and no registered error-first choice, the tracker's
# offer and replay logic are those of release 1.2; with the mover not stopped, so is the register guard
set eco_assume [dict create \
    answers {{u_tracker\.error\[\d+\]=0} {u_tracker\.answer_parked=0} {u_tracker\.error_found=0}} \
    guard {{u_mover\.stopped=0}}]
# spreading of the new cells (eco/patch.tcl): share of a bin's area that new cells may take (0: no spreading),
# setup slack on placement estimates that a cell needs to move, bin (um), cap on all the cells of a bin, and
# reach in bins (trials eco1-13 to eco1-15)
set eco_spread_share 0
set eco_spread_slack_ps 400
set eco_spread_bin_um 10.0
set eco_spread_cap 0.85
set eco_spread_reach 3
# placement of the new cells
# The global placer places the new cells among the locked start cells (eco/patch.tcl), with this target density
# and this padding in sites on each side, which the legalizer keeps too. Legalized where the planner puts them,
# at the centres of their nets, the new cells gathered in the tracker, where the router left 1,617 to 1,872
# markers after its passes (trials eco1-9 to eco1-17); padding alone left 3,300 after five passes (eco1-18),
# while the placer at a target density of 0.2 routed clean (eco1-19). At 0.3 the placer diverged (GPL-0305).
set eco_global_place 1
set eco_place_density 0.20
set eco_padding_sites 1
# repair of the new nets again on their global routes (eco/patch.tcl; trial eco1-20 missed setup by 676.9 ps on
# the routed layout after a repair on placement estimates alone)
set eco_route_repair 1
