==============================================================================
Scamander-ULC implementation runs
==============================================================================

Each run of the flow that decided something has a record in this folder.
The table below lists them in order. Slack is in ps, at SS for setup and at
FF for hold, in functional mode, and comes from the sign-off run where there
is one. Area is the standard-cell area without taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC markers
     - Area (um2)
     - Record
   * - Stand-in, 4 lanes
     - stand-in
     - placement
     - -196
     - -
     - -
     - -
     - -
     - -
     - Flow bring-up through placement
   * - First placement, 4 lanes
     - 7b3bbd4
     - placement
     - -68.7
     - -900
     - -12.6
     - 0 (trial)
     - -
     - 8,426 (synthesis)
     - First placement of the RTL
   * - Placement, 3 lanes
     - 68d81c6
     - placement
     - -98.1
     - -3,628
     - -12.4
     - -
     - -
     - 7,122 (synthesis)
     - First clock tree of the RTL
   * - Tree A
     - 68d81c6
     - clock tree, stopped in repair
     - -144.6
     - -10,073
     - -
     - -
     - -
     - -
     - First clock tree of the RTL, section 1
   * - Tree B
     - 68d81c6
     - clock tree, RSZ-0060
     - -
     - -
     - -144.9
     - -
     - -
     - -
     - First clock tree of the RTL, section 2
   * - Run 1
     - 68d81c6
     - detailed route, stopped at iteration 3
     - -42.2 (global route)
     - -439
     - +15.0
     - 0
     - 1,243 (router)
     - 8,722
     - First clock tree of the RTL, section 3
   * - Run 2, at placement
     - 68d81c6
     - detailed placement (ideal clocks)
     - -32.1
     - -347
     - -
     - -
     - -
     - -
     - First routed block
   * - Run 2, no state recoding
     - 68d81c6
     - GDS and sign-off (FAIL: electrical, slack, clocks, ir)
     - -4.9
     - -7.1
     - +9.7
     - 0
     - 0 (router and deck)
     - 8,665
     - First routed block
   * - Run 3, scan ends, margins, 10 um mesh
     - 68d81c6
     - GDS and sign-off (FAIL: structure, equiv, rtl, gatesim, clocks; power and drop not measured)
     - +4.3
     - 0
     - +1.6
     - 0
     - 0 (router and deck)
     - 8,674
     - Second full pass
   * - Run 4, leaf buffers, port net names
     - 68d81c6
     - repair stage stopped by DRT-1231; sign-off before repair (FAIL: slack, electrical)
     - -6.0
     - -7.1
     - +1.5
     - 0
     - 0 (router and deck)
     - 8,672
     - Second full pass
   * - Run 5, repair in place
     - 68d81c6
     - GDS and sign-off (PASS)
     - +12.6
     - 0
     - +1.5
     - 0
     - 0 (router and deck)
     - 8,672
     - Repair in place
   * - Run 6, fixed outline, repair on global-route parasitics
     - 68d81c6
     - GDS and sign-off (FAIL: clocks, clock pin slew 61.2 ps at TT)
     - +20.4
     - 0
     - +8.5
     - 0
     - 0 (router and deck)
     - 8,792
     - Closure at the fixed outline
   * - Release 1.0, clock leaves split
     - 68d81c6
     - GDS and sign-off (PASS), one make signoff from a clean checkout
     - +25.5
     - 0
     - +12.4
     - 0
     - 0 (router and deck)
     - 8,794
     - Release 1.0
   * - Development run of Release 1.1, gated SRAM clocks, BUFx6f leaves
     - c912160
     - GDS and sign-off (FAIL: record only, which still held Release 1.0's figures)
     - +34.1
     - 0
     - +8.3
     - 0
     - 0 (router and deck)
     - 8,753
     - Release 1.1
   * - Release 1.1
     - c912160
     - GDS and sign-off (PASS), one make signoff from a clean checkout
     - +34.1
     - 0
     - +8.3
     - 0
     - 0 (router and deck)
     - 8,753
     - Release 1.1
   * - ``scamander_l4`` first full pass, 4 lanes
     - 30133cc
     - GDS and sign-off (FAIL: setup at SS on 6 endpoints, clock pin slew on 11 pins)
     - -16.6
     - -48.4
     - +7.4
     - 0
     - 0 (router and deck)
     - 10,379
     - Four-lane first full pass
   * - ``scamander_l4`` lane fences, trial from the first pass's floorplan
     - 30133cc
     - global route
     - -25.7 (global route)
     - -109.8
     - +19.5 (stage metrics)
     - 0
     - -
     - 10,437
     - Lanes under their banks
   * - ``scamander_l4`` ungated delay chain trimmed, development run
     - 30133cc
     - global route
     - -23.8 (global route)
     - -213.1
     - +14.6 (global route)
     - 0
     - -
     - -
     - Four-lane closure
   * - Release 2.0, ``scamander``
     - c912160 (flow 8dfdff7)
     - GDS and sign-off (PASS), one make signoff from a fresh clone
     - +31.2
     - 0
     - +10.5
     - 0
     - 0 (router and deck)
     - 8,761
     - Release 2.0
   * - Release 2.0, ``scamander_l4``
     - 30133cc (flow 8dfdff7)
     - GDS and sign-off (PASS), one make signoff from a fresh clone
     - +16.1
     - 0
     - +7.7
     - 0
     - 0 (router and deck)
     - 10,379
     - Release 2.0
   * - Release 2.1, ``scamander``
     - 1eb3b6b, port clear ECO of 5f1055f
     - GDS and sign-off (PASS), flow of 1eb3b6b and scripts/eco/port_clear.sh
     - +21.9
     - 0
     - +14.3
     - 0
     - 0 (router and deck)
     - 8,709
     - Release 2.1
   * - Release 2.1, ``scamander_l4``
     - 1eb3b6b, port clear ECO of 5f1055f, ring hold ECO of a496a11
     - GDS and sign-off (PASS), flow of 6fd32a1 and scripts/eco/port_clear.sh and ring_hold.sh
     - +25.4
     - 0
     - +0.8
     - 0
     - 0 (router and deck)
     - 10,296
     - Release 2.1
   * - Release 2.2, ``scamander``
     - 55fefb2
     - GDS and sign-off (PASS), one ``make signoff``
     - +14.3
     - 0
     - +13.1
     - 0
     - 0 (router and deck)
     - 8,667
     - Release 2.2
   * - Release 2.2, ``scamander_l4``
     - 55fefb2
     - GDS and sign-off (PASS), ``make grt`` then ``make signoff`` in one build folder
     - +19.1
     - 0
     - +11.3
     - 0
     - 0 (router and deck)
     - 10,404
     - Release 2.2
   * - Release 2.2 layout rebuilt, ``scamander``, with the ``framing`` case
     - 55fefb2 (flow at eb01fd7, sign-off at 0b274f4)
     - GDS and sign-off (PASS), ``make final`` then ``make signoff`` in one build folder
     - +14.3
     - 0
     - +13.1
     - 0
     - 0 (router and deck)
     - 8,667
     - Framing case
