006 M5 straps against drop, congestion and timing
=================================================

The placed five-lane design read a worst static drop of 2.34% on VDD and 2.48% on VSS when its 30 mW estimate (``flow/ir_estimate.tcl``, input activity 0.2, no clock tree) was scaled to the 75 mW that the drop limit assumes.
The M5 straps carry the current from the M6 and M7 straps down to the rails, so they were made denser or wider.
Each row below is a full placement of the same netlist, and WNS moves by about 30 ps between runs of the placer alone.

.. list-table::
   :header-rows: 1

   * - M5 straps
     - WNS at SS
     - overflowed edges in the congestion estimate
     - worst drop at 75 mW, VDD / VSS
   * - 0.12 um at 2.7 um
     - +37.8 ps
     - 0
     - 2.34% / 2.48%
   * - 0.12 um at 1.35 um
     - +10.4 ps
     - 215 after four rounds, then GRT-0228
     - 1.80% / 1.88%
   * - 0.216 um at 2.7 um
     - +6.7 ps
     - 6
     - 2.07% / 2.10%
   * - 0.312 um at 2.7 um (committed, 3148907)
     - -24.6 ps
     - 31
     - 1.92% / 1.85%

The denser straps put a via stack to the rails every 1.35 um and took M3 and M4 tracks, so global routing could not converge.
Wider straps at the same pitch cost fewer tracks.
The committed setting meets the drop estimate and leaves 25 ps of setup on five lane registers for the repair after the clock tree, and it adds congestion that global routing must clear.
The estimate is rough (one activity for every net, no clock tree, linear scaling), and sign-off's drop check with the workload's activity has not run, so the choice is to be judged again on the routed design.
