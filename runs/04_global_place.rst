.. ==============================================================================
.. 04_global_place.rst   First complete run through global placement
.. ==============================================================================

=============================================
Run 04: first complete global placement
=============================================

1 Result
========

This run took the RTL with every unit in place (104,965 cells and 18 SRAMs
after synthesis) through the fixed floorplan, the grid and timing-driven
global placement at the slow corner, and stitched the 16 scan chains. Both CI
checks pass on the placed database:

.. code-block:: none

   0 queries match nothing
   0 unconstrained endpoints
   18 macros checked
   0 supply pins off their net
   place_checks: PASS
   16 chains of 863 to 864 flops
   SLVT 6.8% of 101688 cells
   check_floorplan: PASS (647)

Global placement ended with a weighted routing congestion of 1.0055 against
the placer's target of 1.01, and 0.23% of its tiles overflowed. The picture
shows the cells packed at the placer's density of 0.61 over the middle of
the die. The channels between facing SRAMs and the far side of each weight
pair hold almost no logic, and the return-link ranks form two thin bands at
the top and bottom of the bus column.

2 Timing
========

The table below gives the worst setup path of each clock group and of each
path that the plan budgets, from ``make place-report``.

.. table:: Worst paths after global placement (ps)

   ================================== ======== ========= ================================================
   Group or path                      Setup    Hold      Worst setup path
   ================================== ======== ========= ================================================
   clk_core to clk_core               -262.0   31.5      unit 0 ``reduced[205]`` to ``sum_i[27]``
   clk_core to clk_half               462.7    40.6      ``rst_core`` synchronizer to ``rst_core_half``
   clk_core to clk_q                  515.1    41.3      ``rst_core`` synchronizer to ``rst_core_q``
   clk_half to clk_core               321.0    40.4      lane 0 ``lane_done`` to unit 1 ``active_set``
   clk_half to clk_half               212.4    11.9      lane 6 history read to ``d2_i[19]``
   clk_half to clk_q                  1,340.0  41.0      ``rst_half`` synchronizer to ``rst_half_q``
   clk_q to clk_core                  344.4    40.5      ``bank_request`` to unit 1 ``active_set``
   clk_q to clk_half                  770.2    40.8      ``take`` to lane 4 ``omega_active``
   clk_q to clk_q                     1,224.1  40.4      parser ``pointer`` to ``status_words``
   crossbar, lane to operand          446.8    161.1     lane 3 ``lane_q[13]`` to ``operands[55]``
   weight SRAM read                   440.9    243.6     unit 1 bank 0 ``rd_out[10]`` to ``weight_word``
   history SRAM read                  212.4    208.0     lane 6 ``rd_out[0]`` to ``d2_i[19]``
   coefficient SRAM read              1,544.9  356.1     delay ``rd_out[32]`` to ``tau_all[77]``
   div_sync to its register           221.9    115.7
   return link in                     671.2    11.9      ``rl_in_data[99]`` to rank 1
   return link out                    556.4    87.2      rank 2 to ``rl_out_data[9]``
   branch gate enables                602.1    146.4     ``q_enable`` to the clk_q gate
   ================================== ======== ========= ================================================

The crossbar path spends 391 ps of its 838 ps (lane register, 8:1 select,
and the wire across the bus column), and the weight read 371 ps, of which
240 ps is the SRAM's derated read. Both keep the plan's margins.

The only failing group is the precoder's complex sum. ``sum_i`` and
``sum_q`` add four rows of 29 bits in one clk_core cycle, and synthesis
builds that as 40 gates in series, mostly SLVT already:

.. code-block:: none

   units[0].u_unit/reduced[205]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)   60.2   60.2
   ...  40 stages of OR, OA, AO, MAJ and XOR ...
   units[0].u_unit/sum_i[27]$_DFF_P_/D                             0.0 1095.8
   data required time 833.8, slack -262.0

The floorplan's repair had already taken it from -361.7 to -229.5 ps by
sizing and Vt swaps. No flow setting recovers 262 ps here. It needs the RTL
to reduce the four rows to two with a carry-save stage before the one carry
propagating add, or to register between two adds.

3 Sign-off early run
====================

``signoff run signoff/prc.toml --early`` on this database gave SIGNOFF FAIL
on one check:

.. code-block:: none

   FAIL  sdc          18 of 21 items passed
     fail input_delay/func: slice_address[0], ... no [[timing.port]] gives input_ns
     fail input_delay/shift: div_sync, m_axis_tready, rl_in_data[0] and 362 more: no [[timing.port]] gives input_ns
     fail output_delay/shift: m_axis_tdata[0], ... no [[timing.port]] gives output_ns

The SDC is complete here. The sign-off configuration lacks port entries for
the slice address and for the tester timing in shift. With those entries in
a trial copy of the configuration, the same run gave SIGNOFF PARTIAL, the
best verdict of an early run, with ``lock``, ``placement``, ``constrained``,
``exceptions`` and ``sdc`` passing.

4 Unchecked
===========

Hold, clock skew and insertion are not meaningful before the tree. Slew
repair has not run yet, and 30 slew violations remain on long nets and on
the newly stitched scan links. Static IR drop needs the routed database, so
the bump feed points of ``flow/scripts/bump_sources.tcl`` were generated
(90 points on VDD, 110 on VSS) but not analysed. DRC was not run.
