==============================================================================
Chain of eight
==============================================================================

A radio unit abuts eight instances of one level into a chain, head at the
west end, with the cascade and the register ring running west to east across
seven joints. Until this record no chain was timed or simulated, and the
joint rested on each instance meeting its own port checks (integration
notes, sections 5.2, 8 and 11). Two checks were added. ``make chain-eight``
times a chain of eight built from a level's hand-off views, and ``make
chain-sim`` simulates the RTL of a chain of eight against the model. Both
ran in a working tree of commit d76f586 with the files of this record added.

1 Joint timing from the views
==============================================================================

``scripts/chain/chain_eight.py`` writes a netlist of eight instances from the
ports of the netlist view, wires each ``csc_out_*`` and ``ring_out_*`` to the
same-named input of the eastern neighbour and ties the head's ``csc_in_*``
low. ``scripts/chain/chain_eight.tcl`` reads the LEF abstract and places the
instances in R0 at the chain pitch (241.92 or 254.88 um). The LEF must be one
pitch wide, and every joint output pin must touch its input pin on the same
layer and track. Setup is timed in one OpenSTA session with the ``func``
Liberty view at SS and hold in another with the view at FF. Each
instance's ``clk`` and ``ring_clk`` is a propagated clock of its own, whose
source latency is that instance's arrival. An ideal clock would not do,
because OpenSTA then takes the macro's clock tree delay off both ends of a
joint. The clock uncertainty (27 ps setup, 8 ps hold) and the derates
(0.95 and 1.05) come from the view's SDC. The derates are put on the models'
arcs only, since OpenSTA would relax the models' setup and hold values by
them.

The integration notes allow an upstream ``clk`` up to about 83 ps ahead of
its downstream neighbour at FF, and about 80 ps on ``ring_clk``. The default
arrivals are therefore 0, 83, 0, 83, ... ps on ``clk`` and 0, 80, ... ps on
``ring_clk``, head first, so that joints 1, 3, 5 and 7 see the skew against
hold and joints 2, 4 and 6 against setup. The worst slacks of every joint are
given in the table below. Joints of the same parity have equal slacks, so
each row stands for three or four joints.

.. list-table::
   :header-rows: 1

   * - Level and views
     - Joints
     - Skew, ``clk`` / ``ring_clk`` (ps)
     - Setup at SS, ``csc`` / ring (ps)
     - Hold at FF, ``csc`` / ring (ps)
   * - ``scamander``, Release 1.1
     - 1, 3, 5, 7
     - +83 / +80
     - +553.1 / +4,696.5
     - +33.5 / +21.2
   * - ``scamander``, Release 1.1
     - 2, 4, 6
     - -83 / -80
     - +387.1 / +4,536.5
     - +199.5 / +181.2
   * - ``scamander_l4``, first full pass
     - 1, 3, 5, 7
     - +83 / +80
     - +558.4 / +4,642.2
     - +18.4 / +38.1
   * - ``scamander_l4``, first full pass
     - 2, 4, 6
     - -83 / -80
     - +392.4 / +4,482.2
     - +184.4 / +198.1

The skew is the downstream arrival less the upstream one. The worst hold
paths run from ``csc_out_data[32]`` and ``ring_out_data[13]`` on
``scamander``, and from ``csc_out_data[25]`` and ``ring_out_data[12]`` on
``scamander_l4``. Hold at joint 1 of the derivative was reported as::

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock clk_0 (rise edge)
       0.0    0.0   clock source latency
       0.0    0.0 ^ clk_0 (in)
       0.0    0.0 ^ u_0/clk (scamander_l4)
     211.9  211.9 v u_0/csc_out_data[25] (scamander_l4)
       0.0  211.9 v u_1/csc_in_data[25] (scamander_l4)
            211.9   data arrival time

       0.0    0.0   clock clk_1 (rise edge)
      83.0   83.0   clock source latency
       0.0   83.0 ^ clk_1 (in)
       0.0   83.0 ^ u_1/clk (scamander_l4)
       8.0   91.0   clock uncertainty
       0.0   91.0   clock reconvergence pessimism
     102.5  193.5   library hold time
            193.5   data required time
    -------------------------------------------------------
            193.5   data required time
           -211.9   data arrival time
    -------------------------------------------------------
             18.4   slack (MET)

The same check with equal arrivals gives the skew that each joint tolerates,
which the next table lists with and without the derates on the arcs
(``CHAIN_CLK_ARRIVAL`` and ``CHAIN_RING_ARRIVAL`` all 0, and
``CHAIN_DERATE=none``).

.. list-table::
   :header-rows: 1

   * - Level
     - Derates on the arcs
     - Setup at SS, ``csc`` / ring (ps)
     - Hold at FF, ``csc`` / ring (ps)
   * - ``scamander``
     - 0.95 / 1.05
     - +470.1 / +4,616.5
     - +116.5 / +101.2
   * - ``scamander``
     - none
     - +492.6 / +4,631.9
     - +128.0 / +109.6
   * - ``scamander_l4``
     - 0.95 / 1.05
     - +475.4 / +4,562.2
     - +101.4 / +118.1
   * - ``scamander_l4``
     - none
     - +500.2 / +4,579.9
     - +112.5 / +126.7

Both levels meet the skew of the notes. The derivative's cascade joint has
the least margin left at 18.4 ps, and its joints tolerate 101.4 ps on
``clk`` and 118.1 ps on ``ring_clk``. On ``scamander`` the views give more
hold margin than the flat sums of section 5.2 of the notes, which are
83.4 ps and 79.8 ps. Those sums count the 8 ps of hold uncertainty at both
ports, and the rest of the difference (about 25 ps on the cascade and 13 ps
on the ring) was not traced. It may lie in the models' setup and hold
values, which carry no derate, or in the load and slew at the ports, which
here are the neighbour's pin and output rather than the SDC's 4 fF and
``BUFx2`` driver.

The check ran in 0.8 s on each level. ``make chain-eight-bad`` runs it on
the unbroken views first, which must pass, and then on five broken inputs,
each of which must fail for its own reason. It caught 5 of 5 on each level
in 5 s, as given in the table below.

.. list-table::
   :header-rows: 1

   * - Broken input
     - ``scamander``
     - ``scamander_l4``
   * - Position 4's ``clk`` at 250 ps
     - joint 4 ``csc`` hold -50.5 ps
     - joint 4 ``csc`` hold -65.6 ps
   * - Position 5's ``ring_clk`` at 250 ps
     - joint 5 ring hold -148.8 ps
     - joint 5 ring hold -131.9 ps
   * - No FF Liberty view
     - missing view
     - missing view
   * - The other level's pitch
     - LEF 241.92 um wide, not 254.88
     - LEF 254.88 um wide, not 241.92
   * - ``csc_out_data[7]`` moved 0.432 um north in the LEF
     - 1 pin apart at each joint
     - 1 pin apart at each joint

2 Simulation of a chain
==============================================================================

``tb/chain/chain_eight_tb.sv`` instantiates eight copies of the level's top
from ``rtl/`` and ``rtl/l4/`` with the SRAM model, and links them as
section 1 does. ``scripts/chain/chain_sim.py`` gives each instance its own
samples and its own two epochs of weights, and all of them the same
phases, as every predictor must see the same input. The bench writes
``CTRL`` of every position over the ring beside the first epoch's load,
with a head, six middles and a tail with a shift of 3, and reads back ``ID``
and ``CTRL``. It then runs three empty symbols, with the second epoch
loaded in the second, and symbol 4 with all 3,276 subcarriers at a steady
advance enable. The model's chain (``chain_symbol``, added to
``model/scamander.py``) runs the same sequence, and the beats of every
position are compared with it. ``tests/own/test_chain_model.py`` holds
``chain_symbol`` to each block's own symbol.

On ``scamander_l4`` the tail's 13,104 beats equal the model's chain output
bit for bit, as do the beats of the other seven positions. The rotations of
symbol 4 are nonzero on all four layers, and every layer of the tail has
nonzero beats. Position ``p`` loads beat ``l`` at enabled edge
``e + 9 + 4p + l``, so the tail loads it at ``e + 37 + l``, which section 8
of the notes had derived without a simulation. All 24 ring frames returned
after 64 ring cycles, 8 for each node. The run line was::

    chain-sim: pass, tail equal to the model's chain output over 13104 beats of 3276 subcarriers,
    verilator 33973 cycles in 3 s (build 30 s), 34 s in all

The times of the simulators are given in the table below.

.. list-table::
   :header-rows: 1

   * - Run
     - Build
     - Simulation
     - Whole target
   * - ``make chain-sim LEVEL=scamander_l4``, Verilator 5.046, 2 jobs
     - 30 s
     - 3 s, 33,973 cycles
     - 34 s
   * - The same with ``CHAIN_SIMULATOR=icarus``, Icarus 13.0
     - 3 s
     - 265 s
     - 269 s
   * - ``make chain-sim chain-sim-bad LEVEL=scamander_l4``, one build
     - 30 s
     - 4 runs
     - 47 s
   * - ``make chain-sim chain-sim-bad LEVEL=scamander``, one build
     - 24 s
     - 4 runs
     - 40 s

``make chain-sim-bad`` runs the unbroken chain on the same build, which must
pass, and then two broken ones, in which the model keeps the chain as it
should be. Writing position 5 as a head made all 13,104 tail beats differ,
loaded at ``e + 17 + l`` instead of ``e + 37 + l``. Moving the phase of layer 1 in
position 5's second epoch by 0x0800 made the 3,276 tail beats of layer 1
differ. Both were caught on both levels. The three-lane chain passed too,
with 9,828 tail beats equal. Its phase case left one layer-1 beat equal
after the tail's rounding, so 3,275 differ.

3 Continuous integration
==============================================================================

The simulation needs only the RTL and fits in CI. ``make chain-sim
chain-sim-bad`` takes 47 s on the derivative and 40 s on the block, on two
cores. The timing check needs hand-off views, which CI does not build, so it
belongs after ``make handoff``, where it takes about 6 s with its broken
inputs.

4 Not checked
==============================================================================

* The chain was timed only from the Liberty and LEF views, in ``func`` mode,
  for setup at SS and hold at FF. TT, shift mode, hold at SS and setup at
  FF were not timed. The abutted pins have no wire, and no parasitics of the
  chain were used.
* The derivative's views come from its first full pass, which is not signed
  off.
* One skew is used at both corners. Only the joints are timed, not the
  chain's samples, weight-load, sequencer or reset distribution.
* The difference between the views' joint margins and the flat sums of the
  notes was not traced.
* The abutted chain got no DRC or LVS, and the seams' blockages and straps
  were not looked at beyond the pin shapes.
* The simulation ran the RTL, not the netlists, with a steady advance
  enable, no resets in traffic, one stimulus and one symbol with samples.
  Verilator runs two-state. The Icarus run, which is four-state, passed
  as well.
* The ring was entered at the head and read at the tail, with no ring
  controller or closure between chains.
