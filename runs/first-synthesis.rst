First synthesis and lane count
==============================

Runs R01 and R02. The partition was synthesized on its own with the flow's
settings (ORFS synthesis at the slow corner, the area script, which maps for
delay), first at the planned 32 lanes and then at every even lane count from
24 to 32, to set ``LANES`` against the 18,000-cell estimate.

R01, 32 lanes
-------------

The flow's first synthesis (``make synth-correlator``) gave:

.. code-block:: text

   24954 1.24E+06 cells
       4 3.85E+05   RM_IHPSG13_2P_256x32_c2_bm_bist
   12262 6.01E+05   sg13g2_dfrbpq_1
    4188  1.6E+05   sg13g2_mux4_1
     513 1.58E+04   sg13g2_slgcp_1

Placed with ideal clocks in 1,635.84 x 1,251.18 um, the worst setup slack at
the slow corner was +0.046 ns, from a lane broadcast register through the dump
select to the read-modify-write input (33,445 instances after placement).

R02, lane sweep
---------------

After the lane array's timing changes (per-lane select copies, the kit's carry
chain), the same synthesis gave:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Flip-flops
   * - 32
     - 24,600
     - 12,529
   * - 30
     - 23,286
     -
   * - 28
     - 21,909
     -
   * - 26
     - 20,626
     - 10,314
   * - 24
     - 19,396
     -

A lane costs about 650 cells and the rest of the partition about 3,500. The
estimate cannot be reached at any lane count that keeps the throughput goal:
24 lanes give about ``0.953 * 24 = 22.9`` updates per cycle against the goal
of 24. We set ``LANES = 26`` (commit a227974), 2,626 cells over the estimate
and well inside the limit of 36,000. The workload run then printed
``FIGURE updates_per_cycle 24.98``. The flow's synthesis at 26 lanes gave the
same 20,626 cells, with 10,314 flip-flops and 417 clock gates.

The top synthesized to 18,802 cells with the four partitions as black boxes,
against its own estimate of 12,000. The peak picker alone is about 6,100
cells (32 list entries of 35-bit keys with their comparators) and the
beamformer about 3,600.
