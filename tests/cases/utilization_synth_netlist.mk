# The synthesized netlist has no scan flops, so its cells fill the floorplan well below the planned share.
UTILIZATION_BAD_NETLIST = $(STAGES)/synth.v
