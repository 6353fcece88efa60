# fill
# The filler placer fills each implant with its own flavor, so every threshold in use needs fillers. With the R
# fillers of the route settings alone, run rel-2 stopped on DPL-0050.
set fill_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
