Release 1.1 ECO
===============

Release 1.1 fixes four faults of release 1.0 against the specification's
reset, idle and acquisition rules, as a functional ECO on the routed lane of
release 1.0. The RTL,
testbench and scripts of release 1.0 stay as they are, so ``make`` still
rebuilds the 1.0 database from which the ECO starts. The patches here are
applied to a copy of the sources, the lane is synthesized again from that
copy with the 1.0 settings for the equivalence proof, and scripted ECO stages
lay the change into the 1.0 database. The top is not changed.

The faults
----------

1. A core reset alone could raise a FIFO overflow. The ADC side of a lane
   kept writing while ``rst_core_n`` was low, and the read side restarted at
   slot 0, so a release with the write pointer more than eight words past a
   multiple of 16 showed an occupancy above eight, an overflow in EVENTS
   bits 3:0, and a delayed acquisition. Each lane now samples ``rst_core_n``
   on its free clk_adc as well and holds the FIFO's write pointer at 0 while
   the pin is low, so both pointers leave reset together.
2. After an ADC reset in idle, the lane's ADC-reset status bit stayed set,
   because it is written on the gated core clock and the gate closed in the
   cycle the reset ended. The top's loop gate opens on that bit, so the loop
   branch ran until idle ended. The core gate now stays open while the bit is
   1, so the bit returns to 0 and both gates close again.
3. Blocks left in a lane's pipeline when its ADC reset was asserted came out
   after the release with their frame flags, and the acquisition could pair
   those stale markers. The ADC side's reset, as the core side sees it, now
   clears every frame flag in the pipeline and ``smp_frame``.
4. A frame flag that was inside a lane when idle began was counted as a
   marker after idle. The blocks left in the pipeline kept their flags
   through idle, and the word held in the capture register while the ADC
   gate was shut was written with its flag as the first word after idle, so
   the acquisition could pair a marker from before idle with the other
   lanes' new ones. The pipeline's flags are now also cleared while the ADC
   gate is shut and while an overflow or underflow shows in the lane's
   status, whose words are out of order, and the held word is written
   without its flag.

The specification's changes are in the interface page (Resets, "rst_core_n
alone", "rst_adcN_n alone while running", "rst_adcN_n alone in idle") and the
integration page (Resets and their order), which drops 1.0's rule that the
ADC resets be released no earlier than ``rst_core_n`` and adds that
``rst_core_n`` must be low for at least 16 clk_core cycles.

Patches
-------

Each patch applies with ``patch -p1`` to a copy of the project, in this order.

============================================ ===== =========================================================
patch                                        fault change
============================================ ===== =========================================================
01-core-reset-restarts-fifo.patch            1     ``u_adc_core_reset``, a two-stage synchronizer of ``~rst_core_n`` on clk_adc in
                                                   ``lane_control``; its output clears the FIFO's write pointer and opens the ADC gate
02-status-follows-adc-reset-in-idle.patch    2     ``lane_status[1]`` added to the core gate's enable
03-adc-reset-clears-frame-flags.patch        3     a ``flush`` input to ``lane_interp`` and ``lane_ted``, from ``adc_in_reset``, that
                                                   clears ``next_frame_q``, ``current_frame_q``, ``frame_line_q``, ``frame_q`` and
                                                   ``smp_frame``
05-idle-clears-frame-flags.patch             4     ``frame_flush`` in ``lane_control`` (``adc_in_reset``, the ADC gate's
                                                   acknowledgement low, or the overflow or underflow status bit) drives ``flush``;
                                                   ``adc_open_late``, the ADC gate's enable one free clk_adc cycle late, masks the
                                                   frame flag of the word that the FIFO writes
============================================ ===== =========================================================

The bench's changes for the new cases are in patches 04 and 06, with their
own description at the head of each.

The change in the layout
------------------------

This is the change that the ECO stages make, stated before the run. Every
register keeps its name and place, and no start cell moves.

===== ======================================================== ===================================================
fault cells added                                              rewired
===== ======================================================== ===================================================
1     2 scan flops (``u_control/u_adc_core_reset/stage1_q``,   D of ``write_ptr_q[3:0]`` and ``write_gray_q[3:0]``
      ``stage2_q``), 1 inverter between them, 8 AND2 gates     through an AND2 each with the synchronizer's QN;
      on the write pointer, 1 inverter and 1 OR2 on the ADC    the ADC gate's enable through the OR2; the end of
      gate's enable                                            scan chain 3
2     1 inverter on ``lane_status[1]``, 1 OR2 on the core      the core gate's enable through the OR2
      gate's enable
3     9 AND2 gates, one ahead of each frame flag               D of the nine frame-flag registers through an AND2
                                                               each with the QN of ``adc_in_reset``
4     1 scan flop (``u_control/adc_open_late``), 1 AND4 for    the fault-3 AND2 gates' second input from the AND4
      the flush, 1 OR2 on the capture register's frame flag    (``adc_in_reset``'s QN, the acknowledgement, and the
                                                               QN of ``lane_status[2]`` and ``[3]``); the frame
                                                               bit of the eight FIFO word muxes from the OR2 (the
                                                               flag, which the muxes take inverted, or the late
                                                               flop's QN); the end of scan chain 3
===== ======================================================== ===================================================

In all, 27 cells are added (3 flops, 3 inverters, 17 AND2, 3 OR2 and 1
AND4), none is removed or resized, and the nets on the new cells' pins, 57
of them, are routed again. The sign-off command counts 58 nets rerouted,
the 57 and one neighbour that the detailed router moved, so the goal allows
58. The new flops take their clock from the free
clk_adc leaf of the ADC-enable synchronizer and join the end of scan chain 3
(366 flops, 369 after the ECO). The core reset synchronizer's first stage
takes the inverted pin from the core reset synchronizer's own inverter, so
no new path leaves the pin, and the late flop takes the ADC-enable
synchronizer's output from its own inverter.

The ECO stages
--------------

The stages are written in ``flow/eco/`` and run by ``make eco-lane``.

``lane_edit.tcl``
   reads the routed lane of release 1.0, lists and removes its fillers, opens
   the global route for changes, creates and connects the new cells next to
   the pins that they serve, legalizes them with every start cell locked,
   removes the wires of the touched nets and routes them globally again. It
   reports setup and hold through each new cell at SS and FF in both modes
   and writes the new chain list.
``lane_route.tcl``
   runs the detailed router, which takes only the opened nets.
``lane_final.tcl``
   puts each start filler back where no new cell stands, under its own name,
   fills the gaps and writes the final database.

The lane's own steps then extract the routed lane, time it at SS, TT and FF
and write its GDS and views from the ECO's folder. The top's folder for 1.1
holds copies of the 1.0 top databases and a GDS merged with the ECO lane's.

Sign-off
--------

``signoff/tcr_lane_eco.toml`` and ``signoff/agung_tcr_eco.toml`` include the
same locked limits as the 1.0 configurations. The lane's ``[frozen]`` table
starts from the 1.0 lane's DEF and keeps pins, pin order, outline, placement
and the clock tree (but for the two new flops), and its goals bound the
frozen figures at the numbers above. ``files.synth`` is the resynthesized
patched lane, so ``equiv`` proves the ECO layout equal to the patched RTL.
The top's ``[frozen]`` table keeps its whole netlist and layout.
