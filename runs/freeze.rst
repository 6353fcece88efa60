freeze: outline of the frozen RTL
=================================

The floorplan stage was run on commit 6e63230, the RTL that is frozen, from synthesis on. It computes the outline
from the scan netlist at 52% starting utilization with the width held at 180 um:

.. code-block:: text

   outline_um 180.000 171.720
   aspect 1.048
   std_cell_area_um2 9317.7
   macro_area_um2 12624.4
   core_um 178.920 170.640
   utilization 0.5204

The die area is 180.00 x 171.72 = 30,910 um2. Synthesis reports 63,080 cells (62,497 at commit 7abcbfa, whose
outline was 180 x 171.18 um). Stage times: synthesis 103 s, scan 10 s, floorplan 7 s.
