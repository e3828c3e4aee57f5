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

The first placement of the top missed by 0.545 ns. The worst paths all ran
from ``report_ready`` (2.9 ns of input delay) to the result count:

.. code-block:: text

   Startpoint: report_ready (input port clocked by clk)
   Endpoint: u_result_buffer.result_count[1]$_DFFE_PN0P_
                     -0.545   slack (VIOLATED)

The count's adder sat behind the port's late ready, and timing repair strung
a chain of ``rebuffer`` cells on it. We made the count follow a registered
take (commit c4704ed), so ``report_ready`` only steers the output queue. The
next placement of the top met timing.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS before (ns)
     - WNS after (ns)
     - Worst path after
   * - sawyer_ps
     - -0.545
     - 0.000
     -
   * - correlator, 26 lanes
     -
     - -0.156
     - read-modify-write saturating add, 25 levels

The partition's worst path is the profile word's saturating add in the
read-modify-write (``u_rmw1.energy_use0`` to ``u_rmw1.write_data[23]``), within
the 0.36 ns allowed at this stage. The lane update paths have about +0.05 ns.

Not run
-------

Clock trees, routing, extraction and the sign-off timing. Hold at the fast
corner is 0 with ideal clocks and means nothing yet.
