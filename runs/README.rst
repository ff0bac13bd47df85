Runs
====

Every layout run that decided something has a row here and, where it led
to a change, a record beside this table. Timing is at the slow corner
(1.08 V, 125 C) with 5% derates and the specification's uncertainties,
ideal clocks before the tree. Hold is at the fast corner. Placement runs
have no global route, so overflow and DRC counts are not measured there
(shown as "-").

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - setup WNS / TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cells (placed)
     - cell area (um2)
     - record
   * - place-1
     - ``9d46387``
     - ``dtc_antenna``
     - global placement, scan stitched
     - -0.073 / -1.60
     - +0.24
     - \-
     - \-
     - 17,903
     - 321,481 (49.6% with macros)
     - *First placements*
   * - place-1
     - ``9d46387``
     - ``cresco_dtc``
     - global placement, scan stitched
     - -1.246 / -6.73
     - +0.23
     - \-
     - \-
     - 16,690
     - 447,785
     - *First placements*
   * - place-2
     - ``11eebd7``
     - ``cresco_dtc``
     - global placement, scan stitched
     - -2.461 / -15.52
     - +0.23
     - \-
     - \-
     - 17,209
     - 455,823
     - *First placements*
   * - cts-1
     - ``b960132``
     - ``cresco_dtc``
     - clock tree, 150-um buffer distance
     - +0.571 / 0
     - +0.100
     - \-
     - \-
     - 19,322
     - 492,350
     - *Top clock tree and first global route*
   * - cts-2
     - ``b960132``
     - ``cresco_dtc``
     - clock tree, global route fails (GRT-0116)
     - +0.263 / 0
     - +0.100
     - 46,575
     - \-
     - 19,185
     - 489,619
     - *Top clock tree and first global route*
   * - route-1
     - ``b960132``
     - ``dtc_antenna``
     - global route
     - +0.693 / 0
     - +0.085
     - 15 tracks on 10 edges
     - \-
     - 18,464
     - 50.6%
     - *Partition from placement to a sign-off run*
   * - route-2
     - ``b960132``
     - ``dtc_antenna``
     - final (detailed route, fill)
     - +0.487 / 0
     - +0.056
     - 0
     - 0
     - 18,605
     - 50.8%
     - *Partition from placement to a sign-off run*
   * - route-3
     - ``b960132``
     - ``dtc_antenna``
     - final, sign-off run
     - +0.329 / 0
     - +0.053
     - 0
     - 0
     - 18,686
     - 52.7%
     - *Partition from placement to a sign-off run*
   * - place-3
     - ``b960132``
     - ``cresco_dtc``
     - global placement, regions
     - +0.766 / 0
     - \-
     - \-
     - \-
     - 15,853
     - 93.8% (macros and partitions included)
     - *Top placement by regions*
   * - route-4
     - ``00d9f92``
     - ``dtc_antenna``
     - final, sign-off run
     - +0.423 / 0
     - +0.064
     - 0
     - 0
     - 18,463
     - 52.6%
     - *Partition from placement to a sign-off run*
   * - cts-3
     - ``1cf2328``
     - ``cresco_dtc``
     - clock tree, global route fails (GRT-0116)
     - \-
     - \-
     - 35,923
     - \-
     - \-
     - \-
     - *Top clock tree and first global route*
   * - grt-1
     - ``d6efd7d``
     - ``cresco_dtc``
     - clock tree, global route fails (GRT-0116)
     - +0.132 / 0
     - +0.100
     - 5,083
     - \-
     - 18,708
     - 487,840
     - *Top global route*
   * - route-5
     - ``d4106ea``
     - ``dtc_antenna``
     - final (pins gathered at the north end)
     - +0.180 / 0
     - +0.061
     - 0
     - 0
     - 18,400
     - 52.5%
     - *Partition from placement to a sign-off run*
   * - grt-2
     - ``d4106ea``
     - ``cresco_dtc``
     - clock tree, global route fails (GRT-0116)
     - +0.806 / 0 after the tree
     - +0.005
     - 3,210
     - \-
     - 19,227
     - 83.0% of its own rows
     - *Top global route*

   * - grt-3
     - ``ea9bf77``
     - ``cresco_dtc``
     - clock tree, global route fails (GRT-0116)
     - \-
     - \-
     - 3,633
     - \-
     - \-
     - \-
     - *Top floorplan with a deeper band*
   * - route-6
     - ``7d53896``
     - ``dtc_antenna``
     - final, new outline and pin edges, sign-off run
     - +0.566 / 0
     - +0.056
     - 0
     - 0
     - 18,587
     - 52.4%
     - *Top floorplan with a deeper band*
   * - route-7
     - ``7d53896``
     - ``cresco_dtc``
     - final (GDS)
     - +0.035 / 0
     - +0.049
     - none short of tracks
     - 0
     - 19,907
     - 501,878
     - *Top floorplan with a deeper band*
   * - route-8
     - ``fe62c0a``
     - ``cresco_dtc``
     - final, sign-off run
     - +0.599 / 0
     - +0.083
     - none short of tracks
     - 0
     - 20,184
     - 502,785
     - *Top clock tree balance*
   * - route-9
     - ``d13a82c``
     - ``cresco_dtc``
     - final, gated trees built first
     - +0.555 / 0
     - +0.063
     - none short of tracks
     - 0
     - 23,259
     - 571,336
     - *Top clock tree balance*
   * - route-10
     - ``9ad3780``
     - ``cresco_dtc``
     - final from a clean checkout (``make signoff``), sign-off run
     - +0.770 / 0
     - +0.067
     - none short of tracks
     - 0
     - 19,119
     - 487,800
     - *Top clock tree balance*
   * - route-11
     - scratch on ``b569331``
     - ``cresco_dtc``
     - final, attempt 1: ``sg13g2_buf_4`` behind the lane clock's test mux
     - -0.412 / -1.14
     - +0.079
     - none short of tracks
     - 0
     - 19,318
     - 488,741
     - *Lane clock duty cycle*
   * - route-12
     - scratch on ``b569331``
     - ``cresco_dtc``
     - final, attempt 2: NAND switch and test mux, trees as before
     - +0.123 / 0
     - +0.055
     - none short of tracks
     - 0
     - 19,194
     - 490,541
     - *Lane clock duty cycle*
   * - route-13
     - scratch on ``b569331``
     - ``dtc_antenna``
     - final, attempt 3: tree of ``sg13g2_buf_8`` and ``sg13g2_buf_16``;
       rebuilt the same by ``make signoff`` at ``6e3bfbd``, sign-off run
     - +0.652 / 0
     - +0.066
     - none short of tracks
     - 0
     - 18,476
     - 334,436
     - *Lane clock duty cycle*
   * - route-14
     - scratch on ``b569331``
     - ``cresco_dtc``
     - final, attempts 2 and 3 on the routed partition of route-13
     - +0.814 / 0
     - +0.063
     - none short of tracks
     - 0
     - 19,165
     - 494,442
     - *Lane clock duty cycle*
   * - route-15
     - ``6e3bfbd``
     - ``cresco_dtc``
     - final from a clean checkout (``make signoff``), sign-off run: tuned
       NAND stages, inverters in the top's trees, ECO stage passed through
     - +0.603 / 0
     - +0.062
     - none short of tracks
     - 0
     - 18,715
     - 491,815
     - *Lane clock duty cycle*
   * - eco-1
     - ``fbbd92d`` (sign-off at ``6c4d406``)
     - ``cresco_dtc``
     - final, functional ECO of the clock switch on release 1.0's routed
       top with 132 spare cells, sign-off run with ``--release``; rebuilt
       the same by ``make signoff SIGNOFF_FLAGS=--release`` at ``8563fd5``
     - +0.596 / 0 (flat func_a); +0.723 at sign-off
     - +0.063 (flat); +0.090 at sign-off
     - \-
     - 0
     - 18,902
     - 494,490
     - *Functional ECO of the clock switch (release 1.1)*
   * - r12-1
     - working tree on ``0f15709``
     - ``dtc_antenna``
     - final: shared ties, no placement buffers kept, every clock leaf ``sg13g2_buf_2``, synthesis at high effort; partition alone 81 ps of duty-cycle distortion
     - +0.420 / 0 (flow)
     - +0.068 (flow)
     - \-
     - 0
     - 18,459
     - 328,114
     - *Power and area recovery*
   * - r12-2
     - working tree on ``c1ba9b9``
     - ``dtc_antenna``
     - final, each gate driving one ``sg13g2_buf_8``, kept outline; sign-off timing with ``sg13g2_buf_4`` driving ``lane_clk``: pulse width -0.0085 ns (func_a, slow)
     - +0.347 / 0 (flow)
     - +0.073 (flow)
     - \-
     - 0
     - 18,294
     - 326,603
     - *Power and area recovery*
   * - r12-3
     - working tree on ``6712c98``
     - ``dtc_antenna``
     - final with the gating RTL, gated trees built first from ``inv_1``/``inv_16`` pairs: 30 ps alone, but 62 ps flat (low phase short)
     - +0.168 / 0 (flow)
     - +0.060 (flow)
     - \-
     - 0
     - 18,511
     - 331,115
     - *Power and area recovery*
   * - r12-4
     - working tree on ``6712c98``
     - ``dtc_antenna``
     - the same with ``inv_1``/``inv_8`` pairs; sign-off timing and power: 23.84 mW, pulse width +0.019 ns, hold +0.019 ns
     - +0.364 / 0 (sign-off)
     - +0.019 (sign-off)
     - \-
     - 0
     - 18,408
     - 329,205
     - *Power and area recovery*
   * - r12-5
     - working tree on ``6712c98``
     - ``cresco_dtc``
     - final with the gating RTL, ``sg13g2_buf_2`` leaves and gate pairs: flat skew 0.637 ns, distortion 62 ps
     - +0.635 / 0 (flow)
     - +0.064 (flow)
     - \-
     - 0
     - 19,507
     - 490,661
     - *Power and area recovery*
   * - r12-6
     - working tree on ``6712c98``
     - ``cresco_dtc``
     - no gate pairs at the top: the history RAMs' enables 0.27 ns short once routed, the ECO stage failed
     - -0.248 / -0.60 (flow, after the ECO)
     - +0.097 (flow)
     - \-
     - 0
     - \-
     - \-
     - *Power and area recovery*
   * - r12-7
     - working tree on ``6712c98``
     - ``cresco_dtc``
     - repeaters every 800 um on the top's long wires; sign-off power of the top's own cells 10.15 mW; flat distortion 61 ps
     - +0.890 / 0 (flow), +0.895 (sign-off)
     - +0.083 (flow)
     - \-
     - 0
     - 19,694
     - 492,492
     - *Power and area recovery*
   * - r12-8
     - working tree on ``6712c98``
     - ``cresco_dtc``
     - ``sg13g2_buf_8`` leaves, ``sg13g2_buf_4`` leaves of the ungated registers, the ECO repairing timing only where it fails: flat distortion 55 ps, skew 0.409 ns
     - +0.374 / 0 (flow)
     - +0.079 (flow)
     - \-
     - 0
     - 19,439
     - 495,587
     - *Power and area recovery*
   * - r12-9
     - ``763e698``, sign-off at ``7a319f3``
     - both
     - final with release 1.1's pins kept, ``make signoff SIGNOFF_FLAGS=--record`` and ``make signoff``: frozen passes at both levels; flat distortion 55 ps, skew 0.370 ns
     - partition +0.316, top +0.533 (sign-off); flat +0.227 / 0
     - partition +0.049, top +0.072 (sign-off); flat +0.045
     - \-
     - 0
     - 18,516 and 19,151
     - 330,473 and 496,614
     - *Power and area recovery*
   * - r12-10
     - working tree on ``cc6ded2``
     - ``dtc_antenna``
     - final, the routed ECO shares the memory pins' ties again (366 ties to 88 within 20 um)
     - +0.227 / 0 (flow)
     - +0.043 (flow)
     - \-
     - 0
     - 18,238
     - 328,455
     - *Power and area recovery*
   * - r12-11
     - working tree on ``cc6ded2``
     - ``cresco_dtc``
     - final on r12-10's views, memory ties shared (997 to 311); flat distortion 50 and 52 ps
     - +0.731 / 0 (flow)
     - +0.084 (flow)
     - \-
     - 0
     - 18,475
     - 487,878
     - *Power and area recovery*
   * - r12-12
     - working tree on ``cc6ded2``
     - ``cresco_dtc``
     - ``sg13g2_buf_2`` leaves behind the clock gates: flat distortion 81 and 82 ps at the capture row
     - +0.943 / 0 (flow)
     - +0.088 (flow)
     - \-
     - 0
     - 18,675
     - 485,464
     - *Power and area recovery*
   * - r12-13
     - working tree on ``cc6ded2``
     - ``dtc_antenna``
     - ``scan_en`` given the whole period in the flow's constraints
     - +0.262 / 0 (flow)
     - +0.039 (flow)
     - \-
     - 0
     - 18,262
     - 327,860
     - *Power and area recovery*
   * - r12-14
     - working tree on ``cc6ded2``
     - ``dtc_antenna``
     - as r12-13, sizing down with 0.05 ns kept
     - +0.089 / 0 (flow)
     - +0.037 (flow)
     - \-
     - 0
     - 18,259
     - 327,497
     - *Power and area recovery*
   * - r12-15
     - working tree on ``50a9300``
     - both
     - memory ties within 60 um, top gated leaves ``sg13g2_inv_4``: flat distortion 72 ps, pulse width -0.5 ps
     - partition +0.179, top +0.594 (flow)
     - partition +0.008, top +0.060 (flow)
     - \-
     - 0
     - 18,149 and 18,213
     - 327,726 and 482,603
     - *Power and area recovery*
   * - r12-16
     - working tree on ``50a9300``
     - ``cresco_dtc``
     - first duty-cycle swaps (one way, bound 45 ps): flat distortion 49 ps
     - +0.636 / 0 (flow)
     - +0.048 (flow)
     - \-
     - 0
     - 18,211
     - 482,705
     - *Power and area recovery*
   * - r12-17
     - ``ec7a696``
     - both
     - synthesis keeps the best of four tries: flat distortion 57 ps, skew 0.444 ns
     - partition +0.109, top +0.442 (flow)
     - partition +0.068, top +0.055 (flow)
     - \-
     - 0
     - 18,189 and 17,993
     - 326,024 and 478,913
     - *Power and area recovery*
   * - r12-18
     - ``ca548f9``
     - ``dtc_antenna``
     - RAM clock leaves moved up to 0.3 ns earlier in the tree
     - +0.095 / 0 (flow)
     - +0.063 (flow)
     - \-
     - 0
     - 18,078
     - 325,013
     - *Power and area recovery*
   * - r12-19
     - ``ca548f9``
     - ``cresco_dtc``
     - r12-17's top on r12-18's views: flat distortion 61 and 64 ps
     - +0.605 / 0 (flow)
     - +0.064 (flow)
     - \-
     - 0
     - 18,448
     - 484,552
     - *Power and area recovery*
   * - r12-20
     - working tree on ``ca548f9``
     - ``cresco_dtc``
     - duty-cycle swaps both ways (bound 30 ps), no blanket ``sg13g2_buf_4``: 79 swaps, distortion 38 and 41 ps, 9,674 um2 of hold cells
     - +0.208 / 0 (flow)
     - +0.059 (flow)
     - \-
     - 0
     - 18,836
     - 490,258
     - *Power and area recovery*
   * - r12-21
     - ``c40368f``
     - ``cresco_dtc``
     - swaps timed and taken back when out of bounds (bound 40 ps, 14 swaps): distortion 36 and 38 ps, skew 0.508 ns
     - +0.482 / 0 (flow)
     - +0.040 (flow)
     - \-
     - 0
     - 18,468
     - 488,290
     - *Power and area recovery*
   * - r12-22
     - ``a5c38e7``
     - ``cresco_dtc``
     - hold repaired on the global routes only where it fails: 109 hold buffers there instead of 490
     - +0.480 / 0 (flow)
     - +0.032 (flow)
     - \-
     - 0
     - 18,088
     - 484,976
     - *Power and area recovery*
   * - r12-23
     - working tree on ``a5c38e7``
     - ``cresco_dtc``
     - setup margin 0.15 ns after the tree: the lane reset's recovery path ends at +0.019 ns
     - +0.019 / 0 (flow)
     - +0.044 (flow)
     - \-
     - 0
     - 17,908
     - 480,239
     - *Power and area recovery*
   * - r12-24
     - working tree on ``a5c38e7``
     - ``cresco_dtc``
     - ``sg13g2_buf_2`` leaves on every top tree: skew 0.667 ns
     - +1.047 / 0 (flow)
     - +0.039 (flow)
     - \-
     - 0
     - 18,290
     - 482,723
     - *Power and area recovery*
   * - r12-25
     - ``f75bf08``
     - ``cresco_dtc``
     - repeaters every 800 um only on the nets into the RAMs: distortion 54 and 55 ps, skew 0.474 ns
     - +0.714 / 0 (flow)
     - +0.036 (flow)
     - \-
     - 0
     - 17,906
     - 480,475
     - *Power and area recovery*
   * - r12-26
     - ``d9e0cb3``
     - ``cresco_dtc``
     - repairs price 1% of period at 0.3% of area: distortion 39 and 40 ps, skew 0.542 ns, mode matching 53 ps
     - +0.509 / 0 (flow)
     - +0.036 (flow)
     - \-
     - 0
     - 17,729
     - 478,788
     - *Power and area recovery*
   * - r13-1
     - ``c60fb31``
     - ``cresco_dtc`` ECO
     - clock ECO, both sides' register buffers beside the pins, output gate's inputs swapped: skew 0.348 ns, mode matching 0 ps, but pulse +0.0221 ns flat
     - +0.617 / 0 (ECO)
     - +0.004 (ECO)
     - \-
     - 0
     - 17,729
     - 478,807
     - *Clock ECO of the top (release 1.3)*
   * - r13-2
     - ``b70bc34`` less the hold step
     - ``cresco_dtc`` ECO
     - clk_a side kept, clk_b buffers at its mirror images: skew 0.348 ns, matching 1 ps, pulse +0.0266 ns; sign-off hold +0.0247 ns at the fast corner
     - +0.700 / 0 (sign-off)
     - +0.0247 (sign-off)
     - \-
     - 0
     - 17,729
     - 478,807
     - *Clock ECO of the top (release 1.3)*
   * - r13-3
     - ``b70bc34``
     - ``cresco_dtc`` ECO
     - hold kept by the balance and given back by 12 delay cells: skew 0.349 ns, matching 1 ps, distortion 32 ps, pulse +0.0266 ns
     - +0.699 / 0 (sign-off)
     - +0.0426 (sign-off)
     - \-
     - 0
     - 17,741
     - 478,887
     - *Clock ECO of the top (release 1.3)*
   * - r13-4
     - ``4fc021f``
     - both releases
     - ``make signoff --release`` on an empty build folder: SIGNOFF PASS at every level, then the timed rate-change script on release 1.3's slow SDF exited 141 (SIGPIPE) after its simulation passed, so ``make signoff: FAIL``
     - +0.699 / 0 (sign-off, top)
     - +0.0426 (sign-off, top)
     - \-
     - 0
     - 17,741
     - 478,887
     - *Rate-change script exit 141 in a passing run*
   * - r13-5
     - ``b2deaf6``
     - both releases
     - ``make signoff --release`` on an empty build folder after the fix: SIGNOFF PASS at every level, every script passed, release 1.2 and 1.3 byte for byte, 67 minutes
     - +0.699 / 0 (sign-off, top)
     - +0.0426 (sign-off, top)
     - \-
     - 0
     - 17,741
     - 478,887
     - *Rate-change script exit 141 in a passing run*
   * - lags12-part-1
     - working tree on ``20b7cae``
     - ``dtc_antenna_lags12``
     - global route: one track over on Metal4 under a TopMetal1 strap
     - -0.354 / -4.83 placed; +0.254 / 0
     - +0.099
     - 1 track on 1 edge
     - \-
     - 20,524
     - 366,150 (52.5%)
     - *Twelve-lag partition from synthesis to its views*
   * - lags12-part-2
     - working tree on ``20b7cae``
     - ``dtc_antenna_lags12``
     - global route, placement density 0.56
     - +0.363 / 0
     - +0.073
     - 1 track on 1 edge
     - \-
     - 20,641
     - 368,260 (52.7%)
     - *Twelve-lag partition from synthesis to its views*
   * - lags12-part-3
     - ``e5f96a8``
     - ``dtc_antenna_lags12``
     - final, Metal4 adjustment 0.10; views; sign-off slack and electrical passed (+0.250 / +0.046)
     - +0.171 / 0
     - +0.040
     - 0
     - 0
     - 20,303
     - 365,792 (52.5%)
     - *Twelve-lag partition from synthesis to its views*
   * - lags12-top-1
     - working tree on ``e5f96a8``
     - ``cresco_dtc_lags12``
     - global route; register port pins in the west channel
     - +0.824 / 0
     - -0.018
     - 107 tracks on 106 edges
     - \-
     - 20,272
     - 529,141
     - *Twelve-lag top and its lane clock*
   * - lags12-top-2
     - working tree on ``e5f96a8``
     - ``cresco_dtc_lags12``
     - global route; register port pins on the band's edge
     - +0.314 / 0
     - +0.041
     - 45 tracks on 45 edges
     - \-
     - 19,999
     - 530,338
     - *Twelve-lag top and its lane clock*
   * - lags12-top-3
     - ``d80477a``
     - ``cresco_dtc_lags12``
     - final, TopMetal1 adjustment 0; views; flat skew 0.333 ns, distortion 46 ps, matching 13 ps
     - +0.316 / 0 (+0.824 at global route)
     - +0.070
     - 25 tracks on 25 edges
     - 0
     - 19,149
     - 523,287
     - *Twelve-lag top and its lane clock*
   * - r14-1
     - ``df47459``
     - both products
     - ``make signoff --release`` on an empty build folder: SIGNOFF PASS for all five configurations, every script passed on releases 1.2, 1.3 and the derivative, release 1.3 byte for byte
     - +0.314 / 0 (sign-off, derivative top)
     - +0.069 (sign-off, derivative top)
     - \-
     - 0
     - 19,149 (derivative top)
     - 523,287 (derivative top)
     - *Twelve-lag derivative: sign-off and the timed checks*
   * - r15-1
     - working tree on ``0688602``
     - all four levels
     - final at the partitions; the base top's clock ECO and the derivative's tree step stopped on the switch's mirrored buffers (DPL-0033)
     - partitions +0.075 / 0, +0.084 / 0 (flow)
     - +0.058, +0.057
     - 1 track on 1 edge (partitions)
     - 0 (partitions)
     - 18,210 / 20,220 (partitions)
     - 326,875 / 365,843 (partitions)
     - *Release 1.5: both products laid out again*
   * - r15-2
     - working tree on ``0688602``
     - ``cresco_dtc``
     - final, then release 1.3's ECO with its buffer search mended (not kept): skew 0.639 ns over its 0.40 ns, matching 15 ps over its 10 ps
     - +0.765 / 0 (ECO)
     - +0.036
     - not kept
     - 0
     - 17,819
     - 479,058
     - *Release 1.5: both products laid out again*
   * - r15-3
     - working tree on ``5b34cf6``
     - both tops
     - final with the clock steps in the base's flow; skew over every sink 0.663 ns (base), 0.610 ns and distortion 71 ps (derivative)
     - +0.553 / 0, +0.611 / 0
     - +0.052, +0.069
     - 108 tracks on 102 edges (base)
     - 0, 0
     - 17,819 / 18,758
     - 479,058 / 516,707
     - *Release 1.5: both products laid out again*
   * - r15-4
     - working tree on ``5b34cf6``
     - both tops
     - final, RAM clock pins counted at both ends of the flow's skew; 0.586 ns (base), 0.608 ns and 71 ps (derivative)
     - +0.116 / 0, +0.334 / 0
     - +0.047, +0.070
     - not kept
     - 0, 0
     - 17,831 / 18,747
     - 479,054 / 517,262
     - *Release 1.5: both products laid out again*
   * - r15-5
     - working tree on ``d982123``
     - both tops
     - final, trunk of ``sg13g2_inv_16``; 0.469 ns and 46 ps (base), 0.650 ns and 65 ps (derivative)
     - +0.728 / 0, +0.361 / 0
     - +0.060, +0.053
     - not kept
     - 0, 0
     - 17,938 / 18,712
     - 480,337 / 518,303
     - *Release 1.5: both products laid out again*
   * - r15-6
     - ``2cb9b11``
     - both tops
     - final, inverter pairs behind the top's gates, delay stages at early RAM clock pins; 0.447 ns and 31 ps (base), 0.526 ns and 37 ps (derivative)
     - +0.238 / 0, +0.267 / 0
     - +0.053, +0.066
     - 108 tracks on 102 edges, 84 on 74
     - 0, 0
     - 18,067 / 19,090
     - 481,228 / 518,853
     - *Release 1.5: both products laid out again*
   * - r15-7
     - ``447a7cd``
     - derivative
     - partition at its frozen outline (1,436.16 x 748.44 um), top after it; 0.531 ns, 48 ps, 12 ps
     - +0.223 / 0, +0.351 / 0
     - +0.035, +0.034
     - 1 track on 1 edge, 65 on 61
     - 0, 0
     - 20,398 / 18,771
     - 367,146 / 516,420
     - *Release 1.5: both products laid out again*
   * - r15-8
     - ``afa644d``
     - both products
     - sign-off runs with ``--record`` on r15-6 (base) and r15-7: SIGNOFF PASS at all four levels
     - +0.166 / +0.246 / +0.291 / +0.528 (sign-off)
     - +0.043 / +0.040 / +0.024 / +0.074 (sign-off)
     - \-
     - 0
     - 18,210 / 18,067 / 20,398 / 18,771
     - 326,875 / 481,228 / 367,146 / 516,420
     - *Release 1.5: both products laid out again*
   * - r15-9
     - ``3064073``
     - both products
     - ``make signoff --release`` on an empty build folder: SIGNOFF PASS at all four levels, the same layouts byte for byte as r15-6 and r15-7, every project script passed, 87 minutes
     - +0.166 / +0.246 / +0.291 / +0.528 (sign-off)
     - +0.043 / +0.040 / +0.024 / +0.074 (sign-off)
     - \-
     - 0
     - 18,210 / 18,067 / 20,398 / 18,771
     - 326,875 / 481,228 / 367,146 / 516,420
     - *Release 1.5: both products laid out again*

Other records:

* *Release 1.5: both products laid out again*: the two faults of the
  partitions, the layouts that stopped on the switch's mirrored buffers,
  release 1.3's ECO on the new partition, the skew over every sink, the
  trunk of inverters and the gate pairs at the tops, and the release run (runs r15-1 to r15-9).

* *Twelve-lag partition from synthesis to its views* and *Twelve-lag top
  and its lane clock*: the derivative's first layouts at both levels, the
  outline by its rule, the global-route overflow and its causes, the lane
  clock's tree built for skew and distortion in the flow, and the flat clock
  figures.
* *First synthesis of the twelve-lag derivative*: both levels' cells,
  flops and area against the plan's estimates, the scan arithmetic, and the
  proof that release 1.3's synthesized netlists stay byte for byte.
* *Project scripts on the twelve-lag derivative's first layouts*: every
  script on the first layouts and the three timed runs that failed at the
  slow corner.
* *Twelve-lag derivative: sign-off and the timed checks*: the derivative's
  whole sign-off runs, the bench assumptions behind the three timed
  failures and their fixes, the residual window on its layouts, and the
  release run (r14-1).

* *Power and area recovery*: release 1.2's analysis of release 1.1's power
  and cells, the flow's changes by cause in two rounds, the trial layouts
  r12-1 to r12-26 and the figures before and after.
* *Functional ECO of the clock switch (release 1.1)*: release 1.0 rebuilt
  from its commit, the cones of the changed registers copied into its
  routed top, the spare cells, and the ``[frozen]`` figures.
* *Test-mode exit with clocks running*: the U2 runs, failing on release 1.0
  and passing on release 1.1.
* *Sample-clock pauses on the timed netlists (U3)*: the U3 runs, the
  selected clock's pause passing on release 1.1, and the residual window
  of leaving a restarting clock.
* *Clock ECO of the top (release 1.3)*: the ECO on release 1.2's routed
  top, runs r13-1 to r13-3, the clock figures, hold and the tree before
  and after.
* *Rate-change script exit 141 in a passing run*: the clean release run
  that failed on a report summary cut short under ``pipefail``, its cause,
  the fix in every script, ten repeated runs, the run on a bad input and
  the clean run after the fix (r13-4, r13-5).
* *Lane reset in a CORR_SHIFT write on the timed netlists (V2)*: the V2
  runs on release 1.2, the bank kept or loaded and read back right at every
  point, and the setup window of its gate latch.

* *Lane clock duty cycle*: the lane clock's duty-cycle distortion from
  130 ps to 40 ps at the slow corner, the four attempts and the ECO stage's
  first runs.

* *Top floorplan with a deeper band*: the steps that took the top's global
  route from 3,633 tracks of overflow to a clean route, the band of 90-um
  strips and the partition's new pin edges, and what was tried and not kept.
* *Top clock tree balance*: the lane clock's skew across partitions and top,
  from 1.33 ns to 0.40 ns, and the duty-cycle distortion that stays.
* *First synthesis and the choice of LAGS*: the first synthesis of each level and the choice of
  ``LAGS``.
* *Top clock tree and first global route*: the top's clock tree and its first global
  route, which overflows in the central channel and the band.
* *Top global route*: the top's global route after the register bus
  was narrowed, and the floorplan changes that took its overflow from 35,923
  to 5,083 tracks.
* *Partition from placement to a sign-off run*, *Top placement by regions*,
  *Top clock tree and first global route*, *Top global route*: the layout runs
  above.
* *Clock-gate enable timing in the switch (S1)*: the assertion on the switch's gate enables,
  and the run that shows it failing on a bad design.
