.. ==============================================================================
.. 01_first_floorplan.rst   Core size from the synthesized area
.. ==============================================================================

===========================================
Run 01: core size from the synthesized area
===========================================

1 Cause
=======

The first synthesis ran on the RTL of that time, with the lanes, parser,
precoder units and egress still being written. Yosys reported:

.. code-block:: none

   117365 2.18E+04 cells
   Chip area for module '\prc': 21764.584380

The core was first sized from that figure as if it were standard cells
alone, at 305 x 190 um. Yosys counts the SRAMs in its chip area, so the
macros were counted twice. The floorplan check measured the result:

.. code-block:: none

   utilization 40.02% at the floorplan (cells and taps 16179 um2, macros 7022 um2, core 57973 um2)
   FAIL  utilization within 1 point of 52%

2 Fix
=====

The core is now sized from the floorplan database, after the scan flops
replace the plain ones and the taps are in. The second synthesis, on the RTL
with every unit in place, gave 104,965 cells, 13,819 flops and a Yosys chip
area of 20,081 um2 with the SRAMs. At the floorplan the cells and taps take
14,385 um2, so a core of 593 rows by 4,744 sites is 52.19% full.

The table below compares the plan's estimate with both floorplans.

.. table:: Floorplans

   ==================== ================ ================= =================
   Figure               Plan estimate    First floorplan   Fixed floorplan
   ==================== ================ ================= =================
   Synthesized cells    about 50,000     117,365           104,965
   Flops                about 12,000     14,730            13,819
   Cells and taps (um2) 7,900            16,179            14,385
   Core (um)            214 x 134        304.56 x 190.35   256.176 x 160.110
   Die (um)             n/a              308.88 x 193.05   260.496 x 162.810
   Utilization          52%              40.02%            52.19%
   ==================== ================ ================= =================

3 Open
======

The cell area is 1.8 times the plan's estimate, so the die is 1.19 times as
wide and as tall. The north weight SRAMs are that much farther from the
clock pins, which bears on the clk_core insertion budget. The size must be
measured again if the RTL changes the cell area by more than a point of
utilization, since the floorplan check then fails.
