==============================================================================
Lane count from the first synthesis
==============================================================================

The plan sets ``LANES`` from the first synthesis, within 2 to 4, so that the
block comes nearest the planned 50,000 cells. The complete RTL was
synthesized with the flow's own settings (``make synth``: yosys with
``-noabc``, the ABC speed script, an empty adder map, LVT, RVT and SLVT
cells) at ``LANES`` = 4, the planned value, and again at ``LANES`` = 3 from
a scratch copy of the RTL with only the top's parameter changed. The yosys
statistics of the two runs were::

    LANES = 4:   62148 1.39E+04 cells
                 Chip area for module '\scamander': 13929.593740
                 of which used for sequential elements: 3023.950320 (21.71%)
    LANES = 3:   53011 1.27E+04 cells
                 Chip area for module '\scamander': 12676.282360
                 of which used for sequential elements: 2529.979920 (19.96%)

The table below compares the two with the plan. The chip area includes the
eight SRAMs (5,618 um2).

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Distance from 50,000
     - Standard-cell area (um2)
   * - 4
     - 62,148
     - +12,148
     - 8,312
   * - 3
     - 53,011
     - +3,011
     - 7,058

A lane with its share of the cascade FIFO, its predictor and its bank costs
about 9,100 cells, so ``LANES`` = 2 would give about 43,900, farther from
the plan than 3. That figure is estimated from the difference and was not
synthesized. ``LANES`` = 3 was chosen. The block is larger than the plan's
estimate of 48,000 cells at ``LANES`` = 4 mainly in weight preparation (its
12-stage CORDIC is about 8,700 cells, against 6,000 planned for the whole
unit) and in the cascade's local-sum FIFO (1,536 flops at ``LANES`` = 4).

With ``LANES`` = 3 a radio unit of 16 layers needs six chains of eight
instances, 48 in all, and the word map keeps two words per subband, antenna
and epoch, with the upper weight of the second word unused.

The runs were made from the RTL of commit 7b3bbd4, with the lane count as
the only change.
