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
   * - R09
     - correlator
     - 7dc43e5
     - global route, stopped
     - 0 (tree)
     - 0
     - 0 (tree)
     - stopped, rule dropped net by net
     - not run
     - 1,044,037
     - routing.rst
   * - R10
     - correlator
     - 7dc43e5 to 2dde0a1
     - global route
     - 0 (tree)
     - 0
     - 0 (tree)
     - 784 to 904
     - not run
     - 1,018,007
     - routing.rst
   * - R11
     - correlator
     - 2dde0a1
     - detailed route, stopped in its antenna round
     - -0.108 (global route)
     - not recorded
     - 0 (global route)
     - 837
     - 104 after 64 passes
     - 986,694 (tree)
     - routing.rst
   * - R12
     - sawyer_ps, development views
     - 7dc43e5
     - clock tree, failed (DPL-0036)
     - -3.966 (tree)
     - not recorded
     - 1,494 hold buffers
     - not run
     - not run
     - not recorded
     - routing.rst
   * - R13
     - sawyer_ps, development views
     - 2dde0a1
     - clock tree, failed (DPL-0033)
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
     - routing.rst
   * - R14
     - sawyer_ps, development views
     - 085090d
     - global route
     - -0.730 (tree)
     - -4.370 (tree)
     - 0 (tree)
     - 24,345
     - not run
     - 426,048 (tree)
     - routing.rst
   * - R15
     - sawyer_ps, development views
     - 085090d with density 0.68
     - global route, stopped
     - -1.441 (tree)
     - -141.101 (tree)
     - -0.174 (tree)
     - stopped
     - not run
     - 442,556 (tree)
     - routing.rst
   * - R16
     - sawyer_ps, development views
     - a47876c
     - global route
     - -0.166 (tree)
     - -0.576 (tree)
     - 0 (tree)
     - 4,931
     - not run
     - 424,682 (tree)
     - routing.rst
   * - R17
     - sawyer_ps, development views
     - a542bb7 to 93c191a
     - global route, failed (DPL-0036)
     - -0.333 (tree)
     - -0.669 (tree)
     - 0 (tree)
     - 2,419
     - not run
     - 421,198 (tree)
     - routing.rst
   * - R18
     - sawyer_ps, development views
     - 93c191a
     - detailed route, stopped after its first pass
     - -1.845 (global route)
     - -46.468
     - -0.118
     - 4,945
     - 25,995 after the first pass
     - 424,851
     - routing.rst
   * - R19
     - correlator
     - a9e0a65
     - GDS and views
     - +0.263 (own extraction)
     - 0
     - -0.131 (own extraction)
     - 837
     - 327
     - 990,534
     - routing.rst
   * - R20
     - sawyer_ps, views of R19
     - 2829737 and scan edits before 5cc5db6
     - global route
     - -1.049 (global route)
     - -32.654
     - -0.022
     - 5,312
     - not run
     - 427,667
     - routing.rst
   * - R21
     - correlator, inner row R0
     - 5cc5db6
     - global route, stopped (Metal4 resource misread)
     - not run
     - not run
     - not run
     - not read
     - not run
     - not run
     - routing.rst
   * - R22
     - correlator, inner row R0
     - 5cc5db6 less the region adjustment
     - first global route, stopped
     - not run
     - not run
     - not run
     - 3,196
     - not run
     - not run
     - routing.rst
   * - R23
     - correlator
     - 875b805
     - GDS and views
     - -0.168 (own extraction)
     - -0.168
     - 0.000 (own extraction)
     - 765
     - 314
     - 990,978 (global route)
     - routing.rst
   * - R24
     - sawyer_ps, views of R19
     - 5cc5db6
     - detailed route, stopped after its first pass
     - -0.614 (global route)
     - -22.755
     - 0.000
     - 3,451
     - 29,817 after the first pass
     - 426,045
     - routing.rst
   * - R25
     - sawyer_ps, views of R23
     - ee8c1d8
     - GDS
     - -4.292 (global route)
     - -511.379
     - -0.042
     - 3,324
     - 11,145 after four passes
     - 431,963
     - routing.rst
   * - R26
     - sawyer_ps, views of R23
     - f958b92
     - global route, failed (DPL-0036)
     - -1.726 (repair before the failure)
     - not read
     - not read
     - not read
     - not run
     - not read
     - routing.rst
   * - R27
     - correlator, outline for the scan netlist
     - c88d4d3
     - GDS and views
     - -0.029 (own extraction, nominal); sign-off -0.356
     - -0.029
     - 0.000; sign-off +0.045
     - 0
     - 0 after 5 passes
     - 998,455 (repair stage)
     - routing.rst
   * - R28
     - sawyer_ps trial, views from R27's tree stage
     - c88d4d3
     - global route
     - -0.577 (global route)
     - -8.464
     - -0.056
     - 2,011
     - not run
     - 428,772
     - routing.rst
   * - R29
     - sawyer_ps trial, spines reserved through legalization
     - c88d4d3 with trial blockages
     - clock tree, stopped
     - -1.337 (tree stage)
     - -102.973
     - 0.000
     - not run
     - not run
     - not read
     - routing.rst
   * - R30
     - sawyer_ps trial, spines reserved in global placement only
     - f627d04
     - global route
     - -0.199 (global route)
     - -0.869
     - 0.000
     - 721
     - not run
     - not read
     - routing.rst
   * - R31
     - correlator, R27 with the repair stage at sign-off's capacitance
     - f627d04
     - GDS and views
     - -0.367 (own extraction, scaled)
     - -0.367
     - 0.000
     - 0
     - 0
     - 998,746
     - routing.rst
   * - R32
     - sawyer_ps, views of R31
     - 93eb06c
     - GDS, sign-off but drc
     - -8.553 (sign-off); -1.290 before the repair stage
     - -526.8
     - +0.033 (sign-off)
     - 916
     - 113 markers; sign-off 11 Metal5 shorts
     - 426,551
     - routing.rst
   * - R33
     - correlator, R31 with the repair stage's long wires
     - 93eb06c
     - GDS and views, full sign-off
     - met (sign-off)
     - 0
     - met (sign-off)
     - 0
     - 0
     - 999,012 (repair stage)
     - routing.rst
   * - R34
     - correlator, R27's route with the repair stage's wire estimates
     - b437ef4
     - GDS and views, full sign-off
     - -0.026 (sign-off, 1 endpoint)
     - -0.026
     - +0.045 (sign-off)
     - 0
     - 0
     - 999,025 (repair stage)
     - routing.rst
   * - R35
     - sawyer_ps, views of R34
     - baa31ab
     - repair stage (build folder lost before the final stage was read)
     - -0.361 (global route); -0.594 at the repair stage's end
     - -2.297 (global route)
     - 0.000 (global route)
     - 991
     - 8 after 8 passes; repair stage 2 after its antenna rounds
     - 434,407 (global route)
     - routing.rst
   * - R36
     - sawyer_ps trial, R35 without the edge closures
     - baa31ab with the closures taken out
     - detailed route, stopped after 4 passes
     - -0.206 (global route)
     - not recorded
     - not recorded
     - 815
     - 1,824 after 4 passes
     - not recorded
     - routing.rst
   * - R37
     - correlator, rebuilt from synthesis in an empty build folder
     - 73f8808
     - GDS and views
     - -0.026 (own extraction, 1 endpoint)
     - -0.026
     - 0.000 (own extraction)
     - 0
     - 0
     - 999,025 (repair stage)
     - routing.rst
   * - R38
     - sawyer_ps, views of R37, rebuilt from synthesis
     - 73f8808
     - GDS, full sign-off
     - -2.348 (sign-off)
     - -108.9 (sign-off)
     - -0.468 (sign-off, slow corner)
     - 991
     - 9 markers; sign-off 1 Metal5 short
     - 448,088 (repair stage)
     - routing.rst
   * - R39
     - correlator, R37's route through the new repair stage
     - 3fa1445
     - GDS and views, full sign-off: SIGNOFF PASS
     - +0.052 (sign-off)
     - 0
     - +0.044 (sign-off)
     - 0
     - 0
     - 999,680 (sign-off)
     - routing.rst
   * - R40
     - sawyer_ps, views of R39
     - 3fa1445
     - repair stage, stopped in its first antenna round's routing
     - -0.264 (global route)
     - -0.558 (global route)
     - 0.000 (global route)
     - 1,144
     - 78 after 8 passes; repair stage 0 after 16 passes
     - 436,360 (global route)
     - routing.rst
   * - R41
     - correlator, rebuilt from synthesis
     - 3a379af
     - GDS and views, full sign-off: SIGNOFF PASS (29 checks, lock included)
     - +0.052 (sign-off)
     - 0
     - +0.044 (sign-off)
     - 0
     - 0
     - 999,680 (sign-off)
     - routing.rst
   * - R42
     - sawyer_ps, views of R41, the picker in two stages
     - 3a379af
     - repair stage, stopped by EST-0104 in its second antenna round
     - -0.602 (repair stage, extracted; 4 scan outputs)
     - -1.8 (repair stage)
     - +0.051 (repair stage, after 197 hold buffers)
     - 1,131
     - 148 after 8 passes; repair stage 0 after 10 and 17 passes
     - 455,558 (global route)
     - routing.rst
   * - R43
     - sawyer_ps, R42's route through the repair stage
     - ebd5922
     - repair stage, stopped by EST-0104 in its second antenna round
     - -0.602 (repair stage, as R42)
     - -1.8 (repair stage)
     - +0.051 (repair stage)
     - not run
     - 0 after the first antenna round
     - not recorded
     - routing.rst
   * - R44
     - sawyer_ps, R42's route through the repair stage
     - dad4f44
     - GDS, full sign-off: SIGNOFF FAIL (16 checks pass, routing, LVS and DRC clean)
     - -0.773 (sign-off)
     - -11.04 (sign-off)
     - +0.013 (sign-off)
     - not run
     - 0
     - 475,658 (sign-off)
     - routing.rst
   * - R45
     - sawyer_ps, R42's placement with the gate split and the new clock balance
     - 6c095b1 (see routing.rst)
     - GDS, full sign-off: slack and electrical open, the rest clean
     - -0.322 (sign-off)
     - -0.925 (sign-off)
     - -0.021 (sign-off, one endpoint)
     - 924
     - 0
     - 447,890 (sign-off)
     - routing.rst
   * - R46
     - correlator, new chain ends, from global placement
     - 5f03006 (see routing.rst)
     - GDS and views, full sign-off: fails clocks on one pin's slew
     - +0.022 (sign-off)
     - 0
     - +0.050 (sign-off)
     - 0
     - 0
     - 1,000,490 (sign-off)
     - routing.rst
   * - R47
     - sawyer_ps, views of R46, from its floorplan
     - 6c095b1
     - GDS, full sign-off: SIGNOFF OPEN (27 checks pass; slack, electrical and levels open)
     - -0.418 (sign-off)
     - -1.242 (sign-off)
     - +0.038 (sign-off)
     - 921
     - 0
     - 444,440 (sign-off)
     - routing.rst
   * - R48
     - correlator, inner-net clock buffers and six last antenna rounds, from its tree stage
     - 7bdb549 to d834f69 (see routing.rst)
     - GDS and views, full sign-off: fails electrical on one SRAM pin's slew (28 checks pass)
     - +0.077 (sign-off)
     - 0
     - +0.050 (sign-off)
     - 0
     - 0
     - 1,002,579 (sign-off)
     - routing.rst
   * - R49
     - sawyer_ps, from its floorplan; views of R48c to detailed routing, of R48 from the repair stage
     - 8f768ab
     - GDS, full sign-off: SIGNOFF OPEN (26 checks pass; ir, slack, electrical and levels open)
     - -0.120 (sign-off)
     - -0.241 (sign-off)
     - +0.037 (sign-off)
     - 1,223
     - 0
     - 453,054 (sign-off)
     - routing.rst
   * - R50
     - correlator, clock-input diodes and the last electrical rounds, from its tree stage
     - 399fb4c
     - GDS and views; its repair stage ended at -0.104 ns (two fanout buffers of the closing round)
     - -0.104 (flow, extracted)
     - -0.169 (flow)
     - +0.051 (flow)
     - 0
     - 0
     - 1,003,537 (flow)
     - routing.rst
   * - T51
     - sawyer_ps trial, from its floorplan, on R48's views, 7 threads
     - 399fb4c
     - GDS (made again with a relative build path); sign-off's ir check alone
     - -0.407 (flow, extracted)
     - not read
     - +0.050 (flow)
     - 1,519
     - 0
     - 700,231 (flow, with the partitions)
     - routing.rst
   * - R52
     - correlator, R50's route through the repair stage with the last setup sizing
     - 4063f8a
     - GDS and views, full sign-off: SIGNOFF PASS (29 checks)
     - +0.032 (sign-off)
     - 0
     - +0.054 (sign-off)
     - 0
     - 0
     - 1,003,537 (sign-off: 1.0035e+06)
     - routing.rst
   * - R53
     - sawyer_ps, from its floorplan, on R52's views
     - 4063f8a
     - GDS, full sign-off: SIGNOFF OPEN (29 checks pass; slack open)
     - -0.156 (sign-off)
     - -0.322 (sign-off)
     - +0.034 (sign-off)
     - 1,310
     - 0
     - 456,590 (sign-off: 4.5659e+05)
     - routing.rst
   * - T54
     - sawyer_ps trial, tree and global routing stages on R53's placement, 4 threads
     - 037e88e
     - global routing
     - 0 (flow, after the stage's repair)
     - 0 (flow)
     - 0 (flow)
     - 961
     - not run
     - 432,577 (flow)
     - routing.rst
   * - R54
     - sawyer_ps, from its floorplan, on R52's layout (GDS streamed again)
     - 037e88e
     - GDS, full sign-off after R57: SIGNOFF OPEN (28 checks pass; slack open; the locked limits were not compared)
     - -0.199 (sign-off)
     - -0.438 (sign-off)
     - +0.047 (sign-off)
     - 961
     - 0
     - 437,399 (flow)
     - routing.rst
   * - R55
     - both levels, make signoff from a clean clone, lowest priority
     - 037e88e
     - partition: GDS, views and SIGNOFF PASS (29 checks; the locked limits were not compared); top: repair stage, stopped at RSZ-0074
     - +0.017 (partition, sign-off)
     - 0 (partition)
     - +0.049 (partition, sign-off)
     - 0 (partition)
     - 0 (partition)
     - 1,003,287 (partition, flow)
     - routing.rst
   * - T56
     - sawyer_ps trial, from its floorplan, antenna areas in the partition's abstract, 6 threads
     - 1fb2ac7
     - repair stage, stopped at RSZ-0074 in the second closing round
     - -0.173 (flow, closing check)
     - not read
     - +0.051 (flow, closing check)
     - 961
     - not read
     - not read
     - routing.rst
   * - R57
     - correlator, R52's layout with its GDS streamed again: full sign-off
     - 037e88e
     - SIGNOFF PASS (28 checks; the locked limits were not compared in that checkout)
     - +0.032 (sign-off)
     - 0
     - +0.054 (sign-off)
     - 0
     - 0
     - 1,003,539 (flow)
     - routing.rst
   * - R59
     - correlator, from synthesis on an empty build folder (new machine), 8 threads
     - 15b0ad8
     - GDS, views, full sign-off: SIGNOFF PASS (28 checks; the locked limits were not compared in that checkout; frozen, rebuilt, levels, faults and record not applicable)
     - +0.017 (sign-off)
     - 0
     - +0.049 (sign-off)
     - 0
     - 0
     - 1,003,287 (flow)
     - routing.rst
   * - R58
     - sawyer_ps, from synthesis on R59's views, 8 threads; clock ECO in the final stage
     - 15b0ad8 (to the repair stage), 8a9f55c (final, GDS; 16ea416 and 8792eee before it)
     - GDS, full sign-off: SIGNOFF OPEN (29 checks pass; slack open)
     - -0.175 (sign-off)
     - -0.175 (sign-off)
     - +0.044 (sign-off)
     - 1,027
     - 0
     - 437,281 (routed, area script)
     - routing.rst
   * - T60
     - sawyer_ps trial: the clock ECO on R58's routing-stage database, 3 threads
     - the files of 16ea416 before two edits of the ECO script
     - clock ECO, kept
     - -0.426 (flow, ECO's extraction; -0.662 before)
     - -0.861 (-4.939 before)
     - +0.002 (flow)
     - 1,027
     - 0 (ECO's routing)
     - not read
     - routing.rst
   * - R61
     - correlator, make signoff from a clean clone on an empty build folder, 8 threads
     - 96fe228
     - GDS, views, full sign-off: SIGNOFF PASS (30 checks, lock among them)
     - +0.017 (sign-off)
     - 0
     - +0.049 (sign-off)
     - 0
     - 0
     - 1,003,287 (flow)
     - release-1.0.rst
   * - R61
     - sawyer_ps, the same make signoff
     - 96fe228
     - GDS, full sign-off: SIGNOFF OPEN (30 checks pass, lock among them; slack open)
     - -0.175 (sign-off)
     - -0.175 (sign-off)
     - +0.044 (sign-off)
     - 1,027
     - 0
     - 437,281 (routed, area script)
     - release-1.0.rst
   * - R62
     - correlator, release 1.0: make signoff from a clean clone on an empty build folder, 8 threads
     - 1980e52
     - GDS, views, full sign-off: SIGNOFF PASS (30 checks, lock among them)
     - +0.017 (sign-off)
     - 0
     - +0.049 (sign-off)
     - 0
     - 0
     - 1,003,287 (flow)
     - release-1.0.rst
   * - R62
     - sawyer_ps, release 1.0, the same make signoff
     - 1980e52
     - GDS, full sign-off: SIGNOFF OPEN (30 checks pass, lock among them; slack open)
     - -0.175 (sign-off)
     - -0.175 (sign-off)
     - +0.044 (sign-off)
     - 1,027
     - 0
     - 437,281 (routed, area script)
     - release-1.0.rst
   * - T62
     - correlator trial: tree, global routing, routing and repair stages on R59's placement, 3 threads
     - eb7035d (its comments reworded after the tree stage ran)
     - repair stage
     - +0.074 (flow, extracted)
     - 0
     - +0.050 (flow)
     - 1 (global routing)
     - 0
     - 997,379 (flow)
     - routing.rst
   * - T82
     - sawyer_ps trial: the global routing stage on R58's tree database, 3 threads
     - 8b2ee5c
     - global route
     - +0.077 (flow)
     - 0
     - 0.000 (flow)
     - 1,027
     - not run
     - 432,968 (flow)
     - routing.rst
   * - T83
     - sawyer_ps trial: TopMetal2 as the global router's top layer, on R58's tree database, 3 threads
     - 3980843
     - global route
     - +0.081 (flow)
     - 0
     - -0.071 (flow, slow corner)
     - 299
     - not run
     - 433,248 (flow)
     - routing.rst
   * - T84
     - sawyer_ps trial: the SRAM grid at 30.24 um, from R58's scan database, 3 threads
     - c5fb7bf
     - detailed route
     - +0.090 (flow, global route)
     - 0
     - 0.000 (flow, global route)
     - 53
     - 6 (routing stage)
     - 433,299 (flow, global route)
     - routing.rst
   * - T85
     - correlator trial: the closure branch's tree to GDS and full sign-off on R61's placement, 8 threads
     - 887f10b
     - full sign-off: SIGNOFF FAIL (slack)
     - -0.047 (sign-off)
     - -0.047 (sign-off)
     - +0.049 (flow)
     - not read
     - 0
     - 997,953 (flow)
     - routing.rst
   * - T85
     - sawyer_ps trial: the closure branch from the floorplan on T85's partition, 8 threads
     - 887f10b
     - repair stage, stopped at RSZ-0074 on _13440_
     - -0.033 (flow, closing check 2)
     - not read
     - +0.050 (flow)
     - 68
     - 34 (routing stage)
     - 430,878 (flow, global route)
     - routing.rst
   * - T86
     - correlator trial: the closure branch with the channel on the registers' trunk and the slow-driver buffer, on R61's placement, 8 threads
     - 2bd1a3a
     - GDS, views, full sign-off: SIGNOFF PASS (29 checks; lock not compared)
     - +0.052 (sign-off)
     - 0
     - +0.049 (sign-off)
     - not read
     - 0
     - 998,330 (sign-off)
     - routing.rst
   * - T86
     - sawyer_ps trial: the same branch with the SRAM grid at 60.48 um and the RSZ-0074 retry, from the floorplan, 8 threads
     - 2bd1a3a
     - repair stage; the machine was replaced before it ended, and its results were lost
     - +0.060 (flow, global route)
     - not read
     - not read
     - 24
     - 3 (routing stage)
     - not read
     - routing.rst
   * - R63
     - correlator, the job sequencer mend and the closure changes: make signoff in a clone at a032fdc; the layout stages ran at 5fedc31 with the same flow inputs, 8 threads
     - a032fdc
     - GDS, views, full sign-off: SIGNOFF PASS (30 checks, lock among them)
     - +0.052 (sign-off)
     - 0
     - +0.049 (sign-off)
     - 0
     - 0
     - 998,332 (flow)
     - job-sequencer-fix.rst
   * - R63
     - sawyer_ps, the same make signoff
     - a032fdc
     - final stage, stopped in the clock ECO at ODB-0440 (a buffer name already used)
     - +0.063 (flow, repair stage's last check)
     - 0 (flow, repair stage)
     - +0.054 (flow, repair stage's last check)
     - 50
     - 12 (routing stage)
     - 430,485 (flow, global route)
     - job-sequencer-fix.rst
   * - R64
     - correlator, make signoff in R63's clone at 33e5900; every partition stage found unchanged, so R63's layout, signed off again, 8 threads
     - 33e5900
     - full sign-off: SIGNOFF PASS (30 checks, lock among them)
     - +0.052 (sign-off)
     - 0
     - +0.049 (sign-off)
     - 0
     - 0
     - 998,332 (flow)
     - job-sequencer-fix.rst
   * - R64
     - sawyer_ps, the same make signoff: R63's stages through the repair stage, the final stage with the clock ECO's numbering mended
     - 33e5900
     - GDS; sign-off SIGNOFF FAIL only on the stale setup row, lvs and levels (the partition's run not yet written) and record; flat timing passes; clock targets fail on boundary skew; the strict antenna check fails on 4 gates
     - +0.063 (sign-off)
     - 0
     - +0.055 (sign-off)
     - 50
     - 0
     - 439,120 (sign-off)
     - job-sequencer-fix.rst
   * - T87
     - sawyer_ps trial: buffers at partition input pins near an antenna limit, on copies of R64's databases
     - d0c0380
     - GDS; strict antenna check
     - +0.063 (flow, clock ECO)
     - 0
     - +0.054 (flow, clock ECO)
     - 50
     - 0
     - not read
     - job-sequencer-fix.rst
   * - T88
     - sawyer_ps trial: T87 with cells ahead of early boundary registers, on copies of R64's databases; not applied to the tree
     - 4f42de5 with runs/t88_boundary_cells.patch
     - GDS; flat clock targets of our own on the flow's extraction
     - +0.066 (flow, clock ECO)
     - 0
     - +0.029 (flow, clock ECO)
     - 50
     - 0
     - not read
     - job-sequencer-fix.rst
   * - R65
     - sawyer_ps, the top's final and GDS stages, sign-off with --record and own checks, in R63's clone with R64's partition sign-off
     - 4f42de5
     - GDS, full sign-off: SIGNOFF PASS (30 checks, lock among them)
     - +0.063 (sign-off)
     - 0
     - +0.055 (sign-off)
     - 50
     - 0
     - 439,225 (sign-off)
     - job-sequencer-fix.rst
   * - R66
     - sawyer_ps, sign-off again on R65's layout without --record, in the same clone
     - 142a88b
     - full sign-off: SIGNOFF PASS (31 checks, lock and record among them)
     - +0.063 (sign-off)
     - 0
     - +0.055 (sign-off)
     - 50
     - 0
     - 439,225 (sign-off)
     - job-sequencer-fix.rst
   * - R67
     - both levels, make signoff from a clean clone on an empty build folder, on a new machine; the top stopped by hand in its repair stage
     - fb33af1
     - partition: GDS, full sign-off SIGNOFF PASS (30 checks, R64's figures); top: repair stage begun
     - +0.052 (partition sign-off)
     - 0
     - +0.049 (partition sign-off)
     - not read
     - 0
     - 998,330 (partition sign-off)
     - boundary-and-antennas.rst
   * - T89
     - correlator, trial: antenna rounds count a gate within 5% of a ratio, views with the latency against the clock pin's transition; its stages up to routing copied from R67
     - b7d11ff
     - GDS, full sign-off: SIGNOFF FAIL on electrical alone (B_ADDR[3] of u_profile_b1_k1 at 0.6054 ns against 0.5952); strict antenna deck on its GDS: no gate over the ratio
     - +0.039 (sign-off)
     - 0
     - +0.050 (sign-off)
     - not read
     - 0
     - 998,880 (sign-off)
     - boundary-and-antennas.rst
   * - T89
     - sawyer_ps, trial: the clock balance at the partition's latency at the stub's transition, pin-group registers to the port registers; on T89's partition
     - b7d11ff
     - GDS (clock ECO not kept), full sign-off: SIGNOFF FAIL on levels (its partition failed) and record alone; boundary skew 0.181 to 0.194 ns slow; strict antenna deck: 4 top gates over
     - +0.010 (sign-off)
     - 0
     - +0.050 (sign-off)
     - not read
     - 4 (router)
     - 440,144 (area check)
     - boundary-and-antennas.rst
   * - T90
     - correlator: T89 with up to five last electrical checks, drivers of pins within 3% of a limit buffered; its stages up to routing copied from T89
     - 773e4d6
     - GDS, full sign-off: SIGNOFF PASS (30 checks, lock among them); strict antenna deck on its GDS: no gate over the ratio
     - +0.051 (sign-off)
     - 0
     - +0.050 (sign-off)
     - not read
     - 0
     - 999,080 (sign-off)
     - boundary-and-antennas.rst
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
