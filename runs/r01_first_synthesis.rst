First synthesis of the whole chip
=================================

The first synthesis of the complete RTL, with every unit and all 14 macros,
came to 106,523 cells and 18,910 registers against the planned 27,500 cells.
The synthesis estimate missed the clock by 2.58 ns, on the mapper's 44-bit
row increment.

Registers by unit (from the netlist's register names)::

    u_core.u_dispatch     7238
    u_core.u_drive_port   2677
    u_core.u_host_port    2676
    u_core.u_buffer       2440
    u_core.u_lock         1469
    u_core.u_completion   1369

Diagnosis:

- The dispatcher held a full copy of every row descriptor (44-bit rows), the
  state of 60 member tags in flip-flops and two stored per-sector plans.
- Each link port held 16-row receive FIFOs and duplicate entry registers.
- Rows were 44 bits wide although the lock compare is specified at 32 bits.

Fixes that followed: the link port and register file were reduced (about
7,900 to 4,400 cells per port), rows became 32 bits in the interface
specification, and the lock table went to 24 entries, the floor of its
range, because every setting leaves the design above the planned size. The
dispatcher is being rewritten around its context memory.

Not checked in this run: timing after placement, equivalence, the bench.
