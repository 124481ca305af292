==============================================================================
Supply mesh pitch
==============================================================================

1 Cause
==============================================================================

The sign-off run on run 2 failed the static drop of the ground rail, 2.23%
(15.6 mV) against the 2% limit, at the east SRAM
(``u_wstore.g_sram[7].u_sram.u_macro``, 221.2 um, 99.7 um). The nearest VSS
bumps of the assumed lattice lie at x = 189.96 um, so the SRAM's current
runs about 30 um east to west through the M8 straps, which were 1.6 um wide
on a 20 um pitch.

2 Experiment
==============================================================================

The M8 and M9 straps of run 2's routed database were rebuilt in a scratch
session at a 10 um pitch, with their width, spacing and cut pitch kept and
every supply shape below M8 unchanged. The feed points were written for the
rebuilt straps, and only the sign-off tool's ``ir`` check was run on the
result, at the same 52.9 mW. The table below compares the runs.

.. list-table::
   :header-rows: 1

   * - M8 and M9 pitch
     - Feed points (VDD / VSS)
     - VDD drop
     - VSS drop
   * - 20 um (run 2)
     - 50 / 56
     - 1.79% (12.5 mV)
     - 2.23% (15.6 mV)
   * - 10 um, the straps fed before
     - 50 / 56
     - 1.36% (9.5 mV)
     - 1.39% (9.7 mV)
   * - 10 um, both straps under each pad
     - 100 / 112
     - 1.12% (7.9 mV)
     - 1.06% (7.4 mV)

The worst VSS point stayed at the east SRAM in every run. Each rail went
from 6 to 12 M8 straps and from 12 to 24 M9 straps, and its M8 to M9 vias
from 72 to 288.

3 Fix
==============================================================================

``flow/pdn.tcl`` now builds M8 and M9 at a 10 um pitch, and
``scripts/bump_sources.py`` writes the feed points of both straps under each
pad into the sign-off configuration. CI checks that the configuration holds
exactly what the script writes.

4 Not checked
==============================================================================

The scratch database was judged only for drop. DRC, LVS, timing and routing
of the denser mesh are judged on the next full run, whose figures supersede
these. The scratch scripts that rebuilt the mesh were not kept in the
repository, since the flow now builds the same mesh.
