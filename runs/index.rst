Runs
====

One row per run that decided something. The figures in ``signoff.csv`` are
written by the sign-off command's ``--record`` option, from its runs on the
layouts of run 17 (``starling``, release 1.0), run 18 (``starling_eco1``,
release 1.1) and run 35 (``starling_b``, revision B with the mends of the defects at the pins). Timing is at the slow corner
(1.08 V, 125 C) with 5% derates and the specification's uncertainty, with
ideal clocks before the clock tree. Cells are the synthesized count; placed
instances are core cells and macros without the pad ring, fill or decap.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - clk WNS (ns)
     - clk TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells / placed
     - Utilization
   * - :doc:`r01_first_synthesis`
     - working tree after cf8ff83
     - synthesis
     - -2.58 (estimate)
     - -1927
     - not run
     - not run
     - not run
     - 106,523 / not placed
     - not placed
   * - :doc:`r02_first_placement`
     - 4653872
     - detailed placement
     - -1.816
     - -1046
     - -0.683
     - not run
     - not run
     - 99,100 / about 120,700
     - 54.3%
   * - :doc:`r03_lock24_link_shrink`
     - ec2bb87
     - detailed placement
     - -0.840
     - -182.5
     - -0.694
     - not run
     - not run
     - 85,810 / 104,545
     - 54%
   * - :doc:`r04_unit_reductions`
     - e94ed72
     - detailed placement
     - -1.530
     - -54.0
     - -0.682
     - not run
     - not run
     - 79,041 / 98,062
     - 54%
   * - :doc:`r05_dispatcher_rewrite`
     - 0d82b8c
     - detailed placement
     - -4.774
     - -6.2
     - -0.679
     - not run
     - not run
     - 70,551 / 85,827
     - 54%
   * - :doc:`r06_first_full_pass`
     - 24f29ca (layout), fa2ae71 (function checks)
     - GDS, whole sign-off
     - -0.352 (sign-off)
     - -0.625 (sign-off)
     - -0.008 (shift, fast)
     - none left by the router
     - 0 router; 3 density rules in the deck
     - 72,465 / 98,010
     - 55.6%
   * - :doc:`r07_frozen_rtl_layout`
     - fa2ae71 (RTL), 70dbafa (flow)
     - GDS, whole sign-off
     - -0.583 (sign-off)
     - -4.763 (sign-off)
     - -0.192 (shift, fast)
     - none left by the router
     - 0 router; 4 density rules in the deck
     - 76,393 / 103,558
     - 55.8%
   * - :doc:`r08_signoff_correlation`
     - 29e28b6
     - GDS, whole sign-off (netlist checks could not run)
     - -0.520 (sign-off)
     - -1.962 (sign-off)
     - -0.061 (shift, fast)
     - none left by the router
     - 0 router; deck clean
     - 76,393 / 103,860
     - 56%
   * - :doc:`r08_signoff_correlation` (08b)
     - fbeb1a5
     - GDS, whole sign-off
     - -0.386 (sign-off)
     - -1.33 (sign-off)
     - met in every mode
     - none left by the router
     - 0 router; deck clean
     - 76,393 / 103,852
     - 55.9%
   * - :doc:`r09_outline_and_closure` (09)
     - bc6f5f1
     - GDS, sign-off slack and electrical
     - -0.437 (sign-off)
     - -2.204 (sign-off)
     - +0.069
     - none left by the router
     - 0 router
     - 76,393 / 103,168
     - 51.9%
   * - :doc:`r09_outline_and_closure` (10)
     - 1757559
     - GDS, sign-off slack and electrical
     - +0.076 (sign-off)
     - 0
     - +0.045
     - none left by the router
     - 0 router
     - 77,247 / 103,533
     - 52.4%
   * - :doc:`r09_outline_and_closure` (10b)
     - 466e2a8
     - last ECO round again, sign-off slack and electrical
     - +0.073 (sign-off)
     - 0
     - +0.046
     - none left by the router
     - 0 router
     - 77,247 / not counted
     - not measured
   * - :doc:`r12_streets_and_spine`
     - 916ff34
     - functional ECO, 34 router faults left
     - -0.068 (global route)
     - -0.068
     - +0.063 (global route)
     - 147% in the tightest gcells
     - 34 after the ECO
     - 77,847 / not finished
     - not measured
   * - :doc:`r12_streets_and_spine` (13)
     - 64732cb
     - functional ECO, 553 router faults left
     - -0.260 (detailed route)
     - -0.377
     - +0.010 (detailed route)
     - 146% in the tightest gcells
     - 553 after the ECO
     - 77,847 / not finished
     - not measured
   * - :doc:`r12_streets_and_spine` (14)
     - 6fc3bc7
     - functional ECO, stopped at 17 router faults
     - -0.043 (detailed route)
     - -0.043
     - +0.015 (detailed route)
     - 153% in the tightest gcells
     - 16 to 18 in the ECO
     - 78,886 / not finished
     - not measured
   * - :doc:`r15_final_layout`
     - 280d786 (RTL), b7a6f45 (ECO rounds)
     - GDS, whole sign-off
     - +0.305 (sign-off)
     - 0
     - +0.013 (sign-off)
     - none left by the router
     - 0 router; deck clean
     - 78,886 / 104,116
     - 52.5%
   * - :doc:`r16_port_skew_trunks_grid` (16a to 16f)
     - 280d786 (RTL), flow trials before 3cc6e11
     - ECO rounds, own checks
     - -0.071 (16e, 16f after the ECO)
     - -0.19
     - +0.024
     - 161 to 165% in the spine
     - 0 router
     - 78,886 / about 105,800
     - 52.7%
   * - :doc:`r16_port_skew_trunks_grid` (16g)
     - 280d786 (RTL), 3cc6e11 (flow)
     - GDS, own checks, sign-off stopped after DRC (all passed but the stale pending rows)
     - +0.103 (sign-off)
     - 0
     - +0.010 (sign-off)
     - 144% in the spine, no rule given up
     - 0 router; deck clean
     - 78,886 / 105,774
     - 52.7%
   * - :doc:`r17_release`
     - 50124d2, clean clone
     - GDS, ``make signoff``, release run
     - +0.103 (sign-off)
     - 0
     - +0.010 (sign-off)
     - 144% in the spine, no rule given up
     - 0 router; deck clean; LVS 25 of 25
     - 78,854 / 105,774
     - 52.7%
   * - :doc:`r18_release_1_1`
     - d41d175, clean clone
     - release 1.0 to GDS, functional ECO to GDS, ``make signoff``, release run
     - +0.103 (sign-off)
     - 0
     - +0.009 (sign-off)
     - not rerouted globally (ECO)
     - 0 router; deck clean; LVS 25 of 25
     - 78,897 / 105,818
     - 52.8%
   * - :doc:`r19_revision_b_first_pass` (run 19)
     - ec3ac50, clean clone
     - revision B to GDS, ``make signoff``
     - +0.089 (sign-off)
     - 0
     - +0.0015 (sign-off)
     - 25,741 tracks over adjusted capacity only, 142% peak
     - 0 router; deck clean; LVS 25 of 25
     - 61,654 / 86,701
     - 53.9%
   * - :doc:`r19_revision_b_first_pass` (run 20)
     - 535dfa4, clean clone
     - revision B to GDS, ``make signoff``
     - -0.123 (sign-off, 17 outputs)
     - -1.823 (outputs)
     - -0.146 (sign-off, shift)
     - 25,522 tracks over adjusted capacity only, 145% peak
     - 0 router; deck clean; LVS see record
     - 61,492 / 87,159
     - 54.1%
   * - :doc:`r21_frozen_first_pass` (run 21)
     - 67e2156, clean clone
     - frozen revision B to GDS, ``make signoff``
     - +0.161 (sign-off)
     - 0
     - +0.024 (sign-off)
     - 28,845 tracks over adjusted capacity on 12,511 gcell edges, 762 edges short of tracks; routed clean
     - 0 router; deck clean; LVS 25 of 25
     - 60,672 / 84,258
     - 53.8%
   * - :doc:`r22_slew_margin` (run 22)
     - d01ec98, clean clone
     - frozen revision B to GDS with the ECO's slew margin, ``make signoff``; SIGNOFF OPEN
     - +0.161 (sign-off)
     - 0
     - +0.024 (sign-off)
     - as run 21 (same global route)
     - 0 router; deck clean; LVS 25 of 25
     - 60,672 / 84,274
     - 53.8%
   * - :doc:`r23_defect_mends` (run 23)
     - 562415d, clean clone
     - revision B with the mends of the defects at the pins to GDS, ``make signoff``; trunk check and RTL comparison failed, stopped after the comparison
     - +0.283 (flow)
     - 0
     - +0.042 (flow)
     - 37,712 tracks over capacity on 15,975 gcell edges, 1,651 edges short of tracks; routed clean
     - 0 router; deck clean; LVS not run
     - 61,577 / 85,133
     - 54.0%
   * - :doc:`r23_defect_mends` (run 24)
     - f3af0ea, clean clone on run 23's build to global routing
     - the same with the trunk step, ``make signoff``; SIGNOFF OPEN
     - +0.175 (sign-off)
     - 0
     - +0.017 (sign-off)
     - as run 23 (same global route)
     - 0 router; deck clean; LVS 25 of 25
     - 61,577 / 85,133
     - 54.0%
   * - :doc:`r25_reset_frames_and_pause` (run 25)
     - 1f1c81d, clean clone on a flow-only build of decca6b (same inputs)
     - the mends of the reset frames and the read transfer across a pause to GDS, ``make signoff``; SIGNOFF FAIL on shift-mode hold
     - +0.189 (sign-off)
     - 0
     - -0.019 (sign-off, shift mode, fast corner)
     - 37,858 tracks over capacity on 15,661 gcell edges, 1,516 edges short of tracks; routed clean
     - 0 router; deck clean; LVS 25 of 25
     - 61,638 / 83,635
     - 53.8%
   * - :doc:`r25_reset_frames_and_pause` (run 26)
     - c2f1178, clean clone on run 25's build
     - the same with the shift-mode ECO round repairing hold to 0.03 ns, ``make signoff``; SIGNOFF OPEN
     - +0.159 (sign-off)
     - 0
     - +0.071 (sign-off)
     - as run 25 (same global route)
     - 0 router; deck clean; LVS 25 of 25
     - 61,638 / 83,853
     - 53.9%
   * - :doc:`r27_member_bsy` (run 27)
     - ba9472d, clean clone on a flow-only build
     - members' BSY, ``make signoff`` stopped after DRC; electrical failed (A_DIN[3] of bank 1 0.6114 ns against 0.5952)
     - +0.156 (flow, ``lclk``)
     - 0
     - +0.088 (flow)
     - 34,643 tracks over capacity on 14,928 gcell edges; routed clean
     - 0 router; deck clean; LVS not run
     - 61,836 / not counted
     - 53.7% (placement)
   * - :doc:`r27_member_bsy` (run 28)
     - ab16cb5, clean clone
     - the RTL of 74d8e4e and the ECO's ramp step, ``make signoff`` stopped; own link timing failed (host_tx_data[6] -0.011 ns at the package pins)
     - +0.004 (flow, ``lclk``); sign-off slack passed
     - 0
     - +0.085 (flow)
     - 41,722 tracks over capacity on 16,458 gcell edges; routed clean
     - 0 router; DRC and LVS not run
     - 61,972 / 85,581
     - 54.2%
   * - :doc:`r27_member_bsy` (run 29)
     - c4d6f21, clean clone
     - port lanes may lead the ``lclk`` mean by 0.40 ns, ``make signoff`` stopped; electrical failed (A_DIN[35] of bank 6 0.7741 ns)
     - +0.159 (flow, ``lclk``)
     - 0
     - +0.085 (flow)
     - 43,617 tracks over capacity on 17,866 gcell edges; routed clean
     - 0 router; DRC and LVS not run
     - 61,972 / not counted
     - 53.7% (placement)
   * - :doc:`r27_member_bsy` (run 30)
     - ffe8810, clean clone on the ECO rounds of ffe8810 over run 29's routed database
     - buffers for macro input ramps, ``make signoff``; SIGNOFF FAIL on the RTL comparison alone (12 unpaired ``used_banks`` registers each side)
     - +0.191 (sign-off)
     - 0
     - +0.082 (sign-off)
     - as run 29 (same global route)
     - 0 router; deck clean; LVS 25 of 25
     - 61,940 / 85,974
     - 54.2%
   * - :doc:`r27_member_bsy` (run 31)
     - 11c1f23, clean clone on run 30's build
     - the RTL comparison as a tool item, ``make signoff``; stopped, the disk filled, then the review's M1 changed the RTL
     - as run 30
     - 0
     - as run 30
     - as run 29
     - not run
     - 61,940 / 85,974
     - 54.2%
   * - :doc:`r27_member_bsy` (run 32)
     - 6b51642, clean clone
     - BSY also cleared by a DMA Setup or SDB naming the command, ``make signoff`` from synthesis; SIGNOFF OPEN
     - +0.176 (sign-off)
     - 0
     - +0.084 (sign-off)
     - 35,643 tracks over capacity on 16,003 gcell edges; routed clean
     - 0 router; deck clean; LVS 25 of 25
     - 62,560 / 85,423
     - 54.2%
   * - :doc:`r33_ring_spacing` (run 33)
     - 48ad6d2, clean clone on a flow-only build
     - core rings 5 um apart for the kit's TM2.bR, ``make signoff`` from synthesis; SIGNOFF OPEN
     - +0.062 (sign-off)
     - 0
     - +0.081 (sign-off)
     - 37,580 tracks over capacity on 16,179 gcell edges; routed clean
     - 0 router; deck clean; TopMetal2 beside wide lines clean (own checks); LVS 25 of 25
     - 62,560 / 85,325
     - 54.1%
   * - :doc:`r34_bsy_turn` (run 34)
     - 4821f7c, clean clone
     - a frame picked before its member fails goes back to its tag, no BSY wait of a due Data FIS; ``make signoff`` from synthesis; SIGNOFF OPEN
     - +0.187 (sign-off)
     - 0
     - +0.083 (sign-off)
     - 36,713 tracks over capacity on 15,094 gcell edges; routed clean
     - 0 router; deck clean; TopMetal2 beside wide lines clean (own checks); LVS 25 of 25
     - 62,214 / 85,131
     - 54.1%
   * - :doc:`r34_bsy_turn` (run 35)
     - d472b3c, on run 34's build
     - the tests of the two defects in the bench; ``make signoff``, no stage of the flow rebuilt; SIGNOFF OPEN
     - +0.187 (sign-off)
     - 0
     - +0.083 (sign-off)
     - as run 34
     - as run 34
     - 62,214 / 85,131
     - 54.1%

RTL freeze
----------

The RTL was first frozen at fa2ae71, and runs 07 to 09 are made from it.
The reports of run 08b and the stream run called for four more changes,
each made with its report as the reason:

* a register per street on the XOR return path (8cb2705), for the setup
  miss of run 08b from the bank read registers to ``xor_data_q``;
* a release register for the datapath reset (90c8d1b), for the recovery
  miss of run 08b;
* the dispatcher's write order (66a25af), for ``link_mbps`` at 99.1, after
  a review of the proposal from the specifications alone (design review,
  D1 to D11);
* the bound on a write Data FIS's wait on the drive lane (280d786), from
  the review of the drive-lane order that the write order brought (D12 to
  D17).

The RTL is frozen again at 280d786. Run 14 and later are made from it.

The outline was fixed at the first freeze: at 52% utilization the cells and
macros of run 07 (3.54 mm2) need a core of about 2,611 um square, and with
the pad ring, its gap and the seal ring the die is 3,332 um square
(11.10 mm2). Later RTL does not move it.
