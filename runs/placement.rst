Placement of both levels
========================

Runs R03 and R04: both levels through our own floorplan, scan, power grid and
placement stages at 7.272 ns, with scan flops, clock gates, 5% OCV and 3%
setup uncertainty, and ideal clocks.

Outline
-------

The floorplan script sized each level from its synthesis: the partition's
cells at 54% of the core less the SRAM block and halos, and the top's own
cells at 50% of the band and spine. The partition came to 1,536.0 x 1,171.8 um
and the die to 3,179.52 x 2,543.94 um (aspect 1.2498), with a band of
177.7 um and a spine of 88.3 um.

Top, report port
----------------

An early placement of the top missed by 0.545 ns. The worst paths all ran from
``report_ready`` (2.9 ns of input delay) to the result count:

.. code-block:: text

   Startpoint: report_ready (input port clocked by clk)
   Endpoint: u_result_buffer.result_count[1]$_DFFE_PN0P_
                     -0.545   slack (VIOLATED)

The count's adder sat behind the port's late ready, and timing repair strung a
chain of ``rebuffer`` cells on it. We made the count follow a registered take
(commit c4704ed), so ``report_ready`` only steers the output queue, and moved
the result SRAM to the east end of the band beside the report port.

Results
-------

R03 and R04 are the first placements at 26 lanes. R06 and R07 are the final
ones of this round, after the floorplan changes (result SRAM at the report
port, the partition's clock pin moved 60 um off centre so the job queue fits
beside u_correlator0's pin group, scan enable given five shift cycles in the
flow's timing).

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - WNS (ns)
     - Hold WNS (ns)
     - Utilization, start and placed
     - Worst path
   * - correlator
     - R03
     - -0.156
     - 0
     - 0.54
     - read-modify-write saturating add, 25 levels
   * - correlator
     - R06
     - +0.088
     - +0.039 (91 hold buffers)
     - 0.540, 0.695
     - lane broadcast select to a lane sum, 11 levels and 5 buffers
   * - sawyer_ps
     - R04
     - -0.135
     - 0
     - 0.485
     - ``report_ready`` to the result count (netlist before c4704ed)
   * - sawyer_ps
     - R07
     - +0.313
     - +0.026 (102 hold buffers)
     - 0.487, 0.632
     - peak picker merge step to a list entry, 12 levels and 8 buffers

Scan chains as stitched: five of 2,062 or 2,063 flops in the partition, two of
1,714 and 1,715 flops on ``clk`` and one of 86 on ``cpu_clk`` in the top.

Global route trial
------------------

A global route of the partition (R08, outside the flow) had no overflow but
read -1.55 ns of setup: the dump path into ``u_rmw1`` detours around the inner
SRAM row, whose routing blockage the placer does not see. A fence that kept
the read-modify-write logic in the SRAM channel cut this from -2.6 to -0.9 ns
at 32 lanes, but at 26 lanes it pushed the lanes to a density of 0.9 and gave
2,516 overflows and -4.0 ns, so it was dropped. The dump path needs another
register stage where it enters the channel, or repair at global route, before
the clock tree and routing.

Not run
-------

Clock trees, routing, extraction and the sign-off timing. Hold is judged with
ideal clocks here and means little until the trees exist.
