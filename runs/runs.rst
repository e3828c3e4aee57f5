Sawyer-PS runs
==============

One row for each run that decided something. Slack is the worst setup slack
at the slow corner (1.08 V, 125 C) with 5% OCV and 3% uncertainty, ideal clocks
at placement; hold is at the fast corner. Runs before routing have no
overflow or DRC figures yet. The commit is the one whose files the run used.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - R01
     - correlator, 32 lanes
     - d98ab52
     - placement
     - +0.046
     - 0
     - 0
     - not run
     - not run
     - 1,092,846
     - first-synthesis.rst
   * - R02
     - correlator, 24 to 32 lanes
     - 5fca298
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - see record
     - first-synthesis.rst
   * - R03
     - correlator, 26 lanes
     - c4704ed
     - placement
     - -0.156
     - -0.178
     - 0
     - not run
     - not run
     - 920,541
     - placement.rst
   * - R04
     - sawyer_ps
     - c4704ed
     - placement
     - -0.135
     - -0.342
     - 0
     - not run
     - not run
     - 383,223
     - placement.rst
   * - R06
     - correlator, 26 lanes
     - 5ba7fe1
     - placement
     - +0.088
     - 0
     - +0.039
     - not run
     - not run
     - 918,266
     - placement.rst
   * - R07
     - sawyer_ps
     - 5ba7fe1
     - placement
     - +0.313
     - 0
     - +0.026
     - not run
     - not run
     - 382,603
     - placement.rst
   * - R08
     - correlator, 26 lanes
     - 3785c3a, trial
     - global route
     - -1.55
     - not recorded
     - not run
     - 0
     - not run
     - not recorded
     - placement.rst
   * - R05
     - sawyer_ps testbench
     - c4704ed
     - RTL simulation
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - testbench.rst
