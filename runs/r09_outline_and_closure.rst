Fixed outline, XOR return stage and reset trees
===============================================

Runs 09 and 10 took the design onto the outline fixed at RTL freeze (core
2,611.2 x 2,612.0 um, die 3,332 um square, 11.10 mm2) and closed the two
timing classes that run 08b left open. Run 10b repeated run 10's last ECO
round with the corrected shift constraints. Each run went from a clean clone
to GDS, and the sign-off command's slack and electrical checks ran on its
final layout.

Run 09
------

Run 09 (flow of bc6f5f1, RTL of fa2ae71) changed only the outline. The
flow's own timing met setup after its ECO (+0.029 ns), and sign-off's
recovery agreed with the flow's (+0.64 ns against +0.66 ns on the
``datapath_reset`` release), so run 08b's recovery miss had come from that
layout's repair chains, not from a gap between the timers. Sign-off found
two new faults::

    fail setup/func/slow_1p08V_125C: -0.43704 ns, u_core.u_drive_port.u_rx_fifo.read_binary[0]$_DFFE_PN0P_/Q
      to u_core.u_drive_port.u_fis_rx.write_data[55]$_DFF_P_/D; 15 of 28023 endpoints miss

    FAIL  trunks  clk clknet_2_0_0__001230_ Metal4: 559.0 um, narrowest 0.20 um of least 0.20, ...
      10.2 um under 2 times the width

* The setup path carried six delay cells (4 ns) from the shift-mode hold
  round. In shift mode ``clk`` and ``lclk`` are timed as one clock, so the
  functional crossings from ``lclk`` into ``clk`` saw the two trees'
  different insertion (1.36 ns against 3.16 ns) as hold misses on 551
  endpoints, and 1,053 delay cells went in. Those crossings end on D pins,
  which ``scan_en`` holds off in shift. The shift constraints now bound them
  as the functional mode does and drop their hold check (466e2a8).
* The trunk was whole after detailed routing and tapered after the ECO,
  where the router rerouted the street's nets around it and patched the
  trunk at the minimum width (DEF ``TAPER`` pieces at 1785, 1295 um). The
  ECO now keeps the nets with the wide rule and their cells from repair
  and the router, and holds clock cells in place while new cells are
  legalized (1757559).

Run 10
------

Run 10 (RTL of aad29f1, flow of 1757559) brought the last RTL changes that
the reports called for and the reset trees:

* The XOR return path got a register per street at the spine (8cb2705).
  Run 08b had missed setup by 0.386 ns from the bank read registers to
  ``xor_data_q``. The XOR pipeline is now 8 cycles from the read grant
  against the requirements' limit of 8, and a bench checker holds it.
* The datapath reset leaves a register of its own (90c8d1b), so that its
  5,400-pin tree no longer hangs behind the ``clk_rst_n`` tree and a gate.
* Every reset net of 32 reset pins or more is built at placement as a
  balanced tree with at most eight loads a buffer, leaf groups within
  150 um, and its buffers kept from repair (aad29f1): 73 nets, 2,546
  buffers. Repair had chained the ``clk_rst_n`` loads through up to 39
  buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
     - Run 10
     - Run 10b
   * - clk setup WNS, flow after the functional ECO
     - +0.029 ns
     - +0.030 ns
     - as run 10
   * - Hold buffers of the shift-mode round
     - 1,053
     - 661
     - 49
   * - Sign-off setup WNS, slow corner
     - -0.437 ns (15 endpoints)
     - +0.076 ns
     - +0.073 ns
   * - Sign-off hold WNS
     - +0.069 ns
     - +0.045 ns
     - +0.046 ns
   * - Sign-off recovery
     - met (+0.64 ns)
     - met
     - met
   * - Trunk widths (own check)
     - FAIL, 17 um tapered
     - PASS
     - not run
   * - Instances (final layout)
     - 103,168
     - 103,533
     - not counted

Run 10's shift round still ran on the old shift constraints, since the fix
came after its ECO had started. Run 10b repeated only that round on run
10's functional ECO with the new constraints, with 4 threads in place of 8.

Sign-off's electrical check failed on runs 10 and 10b at 31 pins of the
``ctx_host`` macro (``A_BM``, ``A_BIST_BM``, ``A_DLY``), worst 1.643 ns
against 0.595 ns at the slow corner. One of them, ``A_BIST_BM[31]``, is
driven by a minimum inverter through 0.17 pF, because its antenna diode
was legalized 93 um away on the far side of the macro. The street between
the context SRAMs left only 20 um of rows once the halos were taken off.
The flow's timer reads 0.15 ns at that pin, so the flow's repair never
saw the fault. The street is now 100 um, and a diode that lands over
40 um from its pin is taken out again (fc2bedd).

Power grid on run 10
--------------------

The own IR and current checks ran on run 10 with the workload run's peak
toggle rate (0.01385 a clk cycle), scaled to 1.25 times that load::

    PASS  ir  VDD  worst drop 20.8 mV (1.74%) at clkbuf_0__001358_/VDD (2091.6, 1879.2), 328488 pins
    PASS  ir  VSS  worst drop 19.5 mV (1.62%) at load_slew27212/VSS (2607.9, 1632.7), 328474 pins
    TopMetal1   38.2%   17.212 mA  VSS TopMetal1 (1580.48, 309.00) to (1580.48, 350.94), 6.00 um wide
    PASS  em  every segment and via within the bar

The current check first stopped on 22 pieces that run from a mesh stripe
onto a pad's rail, which it could not place on one shape. It now judges
them at the narrower of the two (c98fa8a). Run 06 had read 3.56% on VDD
before the north and south pad joins.

Not run on these layouts: the whole sign-off command, DRC, LVS, the
netlist checks (scan flush, four-state reset, MBIST) and the link-port
report on run 10.
