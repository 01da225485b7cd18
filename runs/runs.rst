Runs
====

Each row is one run of the flow at the commit given. WNS and TNS are setup slack at the slow corner in
``func``; hold is the worst hold slack at the fast corner where the stage reports it. Placement figures
use ideal clocks. Overflow is the global router's, where a route was made. Area is the standard-cell
area with macros, and utilization is over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2), utilization
     - Record
   * - first synthesis, 5 to 7 lanes
     - 5c785a2
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,212,105 at 5 lanes
     - Lane count at first synthesis
   * - trial placement, 6 lanes
     - 5c785a2
     - placement
     - +0.22
     - 0
     - not repaired
     - n/a
     - n/a
     - die 2256.66 x 1504.44, 48.2%
     - Trial placement
   * - trial placement, 5 lanes, one shared tie net
     - d2c9e19
     - placement, trial global route
     - -0.01 (global route -1.22)
     - -0.05 (global route -39.2)
     - not repaired
     - 0
     - n/a
     - 1,352,164, 48%
     - Trial placement
   * - trial placement, 5 lanes, a tie cell per pin
     - d2c9e19
     - placement, trial global route
     - +0.05 (global route -0.59)
     - 0.00 (global route -5.84)
     - -0.39 at SRAM inputs, not repaired
     - 0
     - n/a
     - 1,423,087, 48.3%
     - Trial placement
   * - first route, run 2
     - 295cce1
     - detailed route
     - -0.824 at global route, +0.035 after repair
     - -33.5, then 0
     - 0.187 / 0.080 (slow / fast, estimated)
     - 0
     - 0 router markers, 8 antenna nets
     - 1,556,099, 53%
     - First route
   * - first route, run 5
     - 295cce1
     - final database and GDS
     - -0.709 at global route, +0.051 after repair
     - -28.4, then 0
     - 0.144 / 0.079 (slow / fast, estimated)
     - 0
     - 0 router markers, 0 antenna
     - 1,556,449, 53%
     - First route
   * - first whole sign-off run (route run 4)
     - 295cce1
     - sign-off
     - -1.329 (func and capture, slow, extracted)
     - -4.642
     - met in every mode and corner
     - 0
     - 3,397 KLayout markers (M2.b, TV1.a, TV1.b, M5.b, NW.b1), 1 LVS short
     - 1,556,099
     - First whole sign-off run
   * - second route
     - c4e451d
     - sign-off
     - -0.503 (func and capture, slow, extracted)
     - -1.877
     - +0.024 fast, +0.113 slow
     - 0
     - 0 KLayout markers, LVS clean, 0 router markers
     - 1,018,160 cells, 52.8%
     - Second route and second sign-off run
   * - clean checkout, ECO in three rounds
     - b599ea4
     - sign-off (``make signoff``)
     - +0.049 (func and capture, slow, extracted)
     - 0
     - +0.050 fast, +0.129 slow
     - 0
     - 0 KLayout markers; 2 trunk nets open (routing, LVS), 3 Metal3 min-area stubs
     - 1,018,847, 52.8%
     - ECO stage and sign-off from a clean checkout
   * - clean checkout from the ECO stage on, ECO in two rounds
     - f313aed
     - sign-off, SIGNOFF PASS
     - +0.026 (func and capture, slow, extracted)
     - 0
     - +0.050 fast, +0.127 slow
     - 0
     - 0 KLayout markers, LVS clean, 0 opens, 0 router markers
     - 1,018,940, 52.8%
     - ECO stage and sign-off from a clean checkout
   * - rebuilt from the floorplan with fitted estimates, detailed route
     - f869edb
     - detailed route
     - -0.298 (global route +0.184)
     - -0.707
     - +0.048 fast
     - 0
     - 0 router markers
     - 1,554,535 with macros, 53%
     - Rebuilt layout
   * - rebuilt layout, first ECO (without clock pin buffers)
     - 007f99b
     - sign-off, SIGNOFF FAIL (clock pin slew 167.2 ps at typical; committed views stale)
     - +0.103 (slow, extracted)
     - 0
     - +0.050 fast, +0.198 slow
     - 0
     - 0 KLayout markers, LVS clean, 0 opens, 0 router markers
     - 1,016,576, 52.8%
     - Rebuilt layout
   * - rebuilt layout, ECO with clock pin buffers
     - f8136f5
     - sign-off, SIGNOFF PASS, every own check passes
     - +0.103 (func and capture, slow, extracted)
     - 0
     - +0.052 fast, +0.203 slow
     - 0
     - 0 KLayout markers, LVS clean, 0 opens, 0 router markers
     - 1,016,681, 52.8%
     - Rebuilt layout
   * - ``ogee_dfa6``, class maps back to back, trial global route
     - 353453f and the changes of 8767587
     - global route, stopped
     - not reached (placement +0.20)
     - not reached
     - not repaired
     - not cleared after 50 extra iterations
     - n/a
     - die 2324.70 x 1549.80, 48.5% placed
     - First ogee_dfa6 placement
   * - ``ogee_dfa6``, class maps side by side, trial global route
     - 353453f and the changes of 8767587
     - global route
     - +0.180 (-0.338 before repair)
     - 0
     - +0.080 fast
     - 0, after 11 extra iterations
     - n/a
     - die 2324.70 x 1549.80, 49% placed
     - First ogee_dfa6 placement
   * - ``ogee_dfa6``, first build, ECO in three rounds
     - 8767587 (views at 11d2e3a)
     - sign-off, SIGNOFF FAIL (``crossings``; ``signoff`` stopped by the out-of-memory killer)
     - +0.077 (detailed route -0.150)
     - 0
     - +0.051 fast, +0.116 slow
     - 0
     - 0 router markers
     - 1,216,316 cells, 53.0%
     - First ogee_dfa6 build
   * - ``ogee_dfa6``, first build, second sign-off run
     - f8b9238 (crossing entry and model check corrected)
     - sign-off, SIGNOFF PASS, every own check passes
     - +0.077 (func and capture, slow, extracted)
     - 0
     - +0.051 fast, +0.116 slow
     - 0
     - 0 KLayout markers, LVS clean, 0 opens, 0 router markers
     - 1,216,316, 53.0%
     - First ogee_dfa6 build
   * - ``ogee_dfa6``, trial with a 400 um wire-length limit in placement repair
     - 330e132 (scratch placement script)
     - detailed route, first extraction
     - -0.240 (global route +0.015, -1.639 before repair)
     - -2.356
     - +0.058 fast
     - 0
     - 0 router markers
     - 1,892,426 with macros, 54%
     - First ogee_dfa6 build
   * - ``ogee_dfa``, spares and SRAM clock balance, development build
     - d79bbd4 (views at 95bd569)
     - sign-off, SIGNOFF FAIL (``rebuilt`` only, views not yet committed), every own check passes
     - +0.045 (detailed route -0.169, global route +0.202)
     - 0
     - +0.025 fast, +0.044 slow
     - 0
     - 0 KLayout markers, LVS clean, 0 opens, 0 router markers
     - 1,032,470 cells, 53.3%
     - Spares, port-only constraints and skew
   * - ``ogee_dfa6``, spares, development build
     - d79bbd4 (views at 95bd569)
     - sign-off, SIGNOFF FAIL (``rebuilt`` only, views not yet committed), every own check passes
     - +0.063 (detailed route -0.159, global route +0.180)
     - 0
     - +0.041 fast, +0.134 slow
     - 0
     - 0 KLayout markers, LVS clean, 0 opens, 0 router markers
     - 1,230,590 cells, 53.4%
     - Spares, port-only constraints and skew
   * - ``ogee_dfa`` and ``ogee_dfa6``, readiness trials on copies of the development builds
     - 95bd569
     - metal-only route, ``signoff --only frozen,routing`` pass
     - not read
     - not read
     - not read
     - n/a
     - 0 router markers, 0 opens
     - unchanged
     - Spares, port-only constraints and skew
   * - release 1.2, ``ogee_dfa``, clean clone
     - 95bd569
     - sign-off, SIGNOFF PASS, every own check passes; ``--release`` PASS; hand-off
     - +0.045
     - 0
     - +0.025 fast, +0.044 slow
     - 0
     - 0 KLayout markers, LVS clean, 0 opens, 0 router markers
     - 1,032,470 cells, 53.3%
     - Release 1.2 run
   * - release 1.2, ``ogee_dfa6``, clean clone
     - 95bd569
     - sign-off, SIGNOFF PASS, every own check passes; ``--release`` PASS; hand-off
     - +0.063
     - 0
     - +0.041 fast, +0.134 slow
     - 0
     - 0 KLayout markers, LVS clean, 0 opens, 0 router markers
     - 1,230,590 cells, 53.4%
     - Release 1.2 run
   * - null-beat patch, first, both blocks (push term of the write pointer left out)
     - d17482d
     - sign-off; ``equiv`` FAIL (``u_ingress.skid_write_pointer``), gate-level runs with null beats FAIL
     - +0.045 (``ogee_dfa``)
     - 0
     - +0.025 fast
     - n/a
     - 0 router markers
     - unchanged
     - Null-beat change by metal only
   * - null-beat patch, ``ogee_dfa``, development
     - 815fd06
     - sign-off, every check but ``rebuilt`` (views of release 1.2), every own check passes
     - +0.045
     - 0
     - +0.025 fast, +0.044 slow
     - n/a
     - 0 KLayout markers, LVS clean, 0 opens, 0 router markers
     - 1,032,470 cells, 53.3%
     - Null-beat change by metal only
   * - null-beat patch, ``ogee_dfa6``, NAND3 tail, development
     - 60247e8
     - sign-off; ``slack`` FAIL at slow in ``func`` and ``capture``
     - -0.046
     - -0.046
     - +0.041 fast
     - n/a
     - 0 router markers
     - unchanged
     - Null-beat change by metal only
   * - null-beat patch, ``ogee_dfa6``, AOI21 tail, development
     - 1b22d8c
     - sign-off, every check but ``rebuilt`` (views of release 1.2)
     - +0.063
     - 0
     - +0.041 fast, +0.134 slow
     - n/a
     - 0 KLayout markers, LVS clean, 0 opens, 0 router markers
     - 1,230,590 cells, 53.4%
     - Null-beat change by metal only
   * - release 1.3, ``ogee_dfa``, clean clone
     - 815fd06
     - sign-off, SIGNOFF PASS, every own check passes; ``--release`` PASS; hand-off
     - +0.045
     - 0
     - +0.025 fast, +0.044 slow
     - n/a
     - 0 KLayout markers, LVS clean, 0 opens, 0 router markers
     - 1,032,470 cells, 53.3%
     - Release 1.3 run
   * - release 1.3, ``ogee_dfa6``, clean clone
     - 1b22d8c
     - sign-off, SIGNOFF PASS, every own check passes; ``--release`` PASS; hand-off
     - +0.063
     - 0
     - +0.041 fast, +0.134 slow
     - n/a
     - 0 KLayout markers, LVS clean, 0 opens, 0 router markers
     - 1,230,590 cells, 53.4%
     - Release 1.3 run
   * - release 2.0 development, ``ogee_dfa``
     - 86e4665
     - sign-off with ``--record``; fails only ``rebuilt`` (views committed before the run), which passes on the
       committed views afterwards
     - +0.071
     - 0
     - +0.050 fast
     - none
     - 0 KLayout markers, LVS clean, 0 router markers
     - 51.1% with spares
     - Power recovery
   * - release 2.0 development, ``ogee_dfa6``
     - 86e4665
     - sign-off with ``--record``; fails ``routing`` and ``lvs`` (two shorts at held trunk wires) and ``rebuilt``
     - +0.055
     - 0
     - +0.049 fast
     - none
     - 2 shorts, LVS fails on them
     - 51.3% with spares
     - Power recovery
   * - release 2.0 development, both blocks
     - b5e25cf
     - sign-off with ``--record``, stopped during the own checks for the next change; fails only ``rebuilt``
     - +0.146 / +0.035 (ECO stage)
     - 0
     - +0.053 / +0.049 fast (ECO stage)
     - none
     - 0 KLayout markers, LVS clean, 0 shorts (the trunk held as fixed wiring)
     - n/a
     - ECO stage and sign-off from a clean checkout
   * - release 2.0 development, ``ogee_dfa``
     - 4e0b006
     - sign-off with ``--record``; fails only ``rebuilt`` (views committed afterwards at 1de7435, where ``--only
       rebuilt`` passes 17 of 17); own checks stopped unfinished
     - +0.147
     - 0
     - +0.055 fast, SRAM inputs +0.060
     - none
     - 0 KLayout markers, LVS clean, 0 router markers
     - 51.17% with spares
     - Power recovery
   * - release 2.0 development, ``ogee_dfa6``
     - 4e0b006
     - as ``ogee_dfa``
     - +0.120
     - 0
     - +0.051 fast, SRAM inputs +0.051
     - none
     - 0 KLayout markers, LVS clean, 0 router markers
     - 51.35% with spares
     - Power recovery
   * - release 2.0, first attempt, both blocks, clean clones
     - 1de7435
     - sign-off; ``record`` FAIL (stale ``runs/signoff.csv``), every other check passes; stopped in the own checks
     - +0.147 / +0.120
     - 0
     - +0.055 / +0.051 fast
     - none
     - 0 KLayout markers, LVS clean, 0 router markers
     - 51.17% / 51.35%
     - Release 2.0 run
   * - release 2.0, ``ogee_dfa``, clean clone
     - 82326a3
     - sign-off, SIGNOFF PASS, every own check passes; ``--release`` PASS; hand-off
     - +0.147
     - 0
     - +0.055 fast, +0.113 slow
     - none
     - 0 KLayout markers, LVS clean, 0 opens, 0 router markers
     - 969,920 cells, 51.17%
     - Release 2.0 run
   * - release 2.0, ``ogee_dfa6``, clean clone
     - 82326a3
     - sign-off, SIGNOFF PASS, every own check passes; ``--release`` PASS; hand-off
     - +0.120
     - 0
     - +0.051 fast, +0.141 slow
     - none
     - 0 KLayout markers, LVS clean, 0 opens, 0 router markers
     - 1,157,888 cells, 51.35%
     - Release 2.0 run
   * - lane columns with the class maps on the center line, ``ogee_dfa``
     - 9ff4f20, with release 2.0's class map places
     - global route, stopped on overflow
     - -10.045 at global route
     - -1,021
     - -0.845 fast, not repaired
     - 751
     - n/a
     - 1,440,206 at placement, 49%
     - Power recovery
   * - lane columns, ``ogee_dfa``
     - 9ff4f20
     - global route; its repair reached -0.504 ns, then the chain removal stopped with signal 11
     - -3.565 at global route before repair
     - -342.2
     - +0.007 fast, before repair
     - none
     - n/a
     - 1,439,424 at placement, 49%
     - Power recovery
   * - lane columns, ``ogee_dfa6``
     - 9ff4f20
     - as ``ogee_dfa``; the repair reached -0.137 ns
     - -2.485 at global route before repair
     - -392.1
     - -0.019 fast, before repair
     - none
     - n/a
     - 1,724,612 at placement, 49%
     - Power recovery
   * - release 2.0 flow rebuilt, both blocks
     - 3d3fb80, routing and ECO at 75d5ff2 (comments only)
     - final database; DEF equal to release 2.0's; ``make utilization`` fails (51.17% / 51.35%)
     - +0.147 / +0.120
     - 0
     - +0.055 / +0.051 fast, SRAM inputs +0.060 / +0.051
     - none
     - 0 router markers after the ECO stage; no sign-off run
     - 969,920 / 1,157,888 cells, 51.17% / 51.35%
     - Utilization checks
   * - gate copies beyond 1 mm, ``ogee_dfa6``
     - 3f80e90
     - tree stage; rejected (clock estimate 7.41 against 7.27 mW)
     - +0.14 after the tree stage's repair
     - 0
     - +0.08 after repair
     - n/a
     - n/a
     - 1,803,958 at the tree stage, 51%
     - Power recovery
   * - ``make signoff``, both blocks, development checkout
     - 2acac30
     - sign-off, SIGNOFF PASS (32 checks, ``faults`` 11 of 11 with ``utilization_overfull``); own checks fail on
       ``make utilization`` alone; DEF equal to release 2.0's
     - +0.147 / +0.120
     - 0
     - +0.055 / +0.051 fast
     - none
     - 0 KLayout markers, LVS clean, 0 router markers
     - 969,920 / 1,157,888 cells, 51.17% / 51.35%
     - Utilization checks
   * - diodes at the SRAM edges, both blocks, development checkout
     - e6f9e2a
     - ``ogee_dfa`` to GDS (ECO in two rounds); ``ogee_dfa6`` stopped in the ECO stage, third round unclean at
       0.049 ns SRAM-input hold
     - +0.128 / -0.004 before the ECO stage (ogee_dfa)
     - 0
     - +0.061 fast (ogee_dfa)
     - none
     - ``make antenna-strict`` on ogee_dfa: 0 gates at or above 200
     - n/a
     - Antenna diodes
   * - ``make signoff``, both blocks, development checkout
     - 7758776
     - sign-off; ``signoff`` run fails ``rebuilt`` alone (30 passed, ``faults`` 12 of 12), views then committed;
       own checks fail on ``make utilization`` (both) and ``make antenna-strict`` (ogee_dfa6, 237.0 on Metal4)
     - +0.150 / +0.063
     - 0
     - +0.065 / +0.061 fast
     - none
     - 0 KLayout markers, LVS clean, 0 router markers
     - 976,840 / 1,166,879 cells, 51.41% / 51.61%
     - Antenna diodes
   * - ``make signoff`` with the join stage, both blocks, development checkout
     - 393d4b9
     - sign-off; ``signoff`` run fails ``rebuilt`` alone (30 passed, ``faults`` 12 of 12), views then committed;
       own checks fail on ``make utilization`` alone; ``make antenna-strict`` passes both
     - +0.150 / +0.063
     - 0
     - +0.065 / +0.061 fast
     - none
     - 0 KLayout markers, LVS clean, 0 router markers
     - 976,851 / 1,166,928 cells, 51.41% / 51.61%
     - Antenna diodes
