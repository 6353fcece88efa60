# setup margin and passes of the ECO's threshold-voltage swaps
set eco_setup_margin_ps 5
set eco_flavour_passes 6
# slew: passes of driver sizing, then a buffer for the loads still over the limit
set eco_slew_passes 2
set eco_slew_buffer BUFx4f_ASAP7_75t_L
# The kit's Liberty limit on slew at every corner (ps), and the margin below it at which the ECO's sizing and
# buffers aim, in percent of the limit
set eco_slew_limit_ps 320
set eco_slew_margin_pct 10
# The ECO's router ends with the pass that its log numbers 8. Once the markers stop falling from one pass to the
# next, the router turns to its stubborn-tiles pass, which grew past 30 GB within five minutes and was
# killed by the system, in trial eco-2 (63 markers after passes 10 and 11) and in run rel-5 (74 after passes 9 and
# 10). After pass 8 those runs had 80 and 92 markers, against 74 and 86 after detailed routing.
set eco_end_iteration 8
# detailed-route attempts in the ECO when the router stops on a pin without access point, and the cells whose nets
# are taken out before the next attempt: those within this distance (um) and this many rows of it
set eco_route_attempts 4
set eco_retry_reach 5.0
set eco_retry_rows 4
# markers that the ECO's routing may add to those of detailed routing
set eco_marker_allowance 50
