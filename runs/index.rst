Runs
====

One row per run that decided something. Timing is at the slow corner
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

Global and detailed routing have not been run yet, so overflow and DRC have
no figures.
