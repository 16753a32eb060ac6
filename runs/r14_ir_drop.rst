==========================================
Static IR drop at the bumps: the M9 grid
==========================================

The whole sign-off run r13 fed both rails at the die's bumps, as the integration notes place them
(50 um grid from 25 um off the south-west corner, VDD and VSS alternating, 16 um pads on the M9
straps of their net), through the feed points that ``scripts/bump_sources.py`` writes. The drop
is far over the specification's 3%:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 7012 s
           fail drop/VDD: 43.214 % (at most 3), 303 mV at u_fft.g_lane1.u_lane1.u_delay_128.g_128x64.u_macro (147.638, 146.784)
           fail drop/VSS: 56.803 % (at most 3), 398 mV at u_fft.g_lane1.u_lane1.u_delay_128.g_128x64.u_macro (147.638, 146.4)

96,863 cell supply pins on VDD lie below 0.6 V, over the whole core, not around one macro.

Cause
=====

The grid has M1 and M2 rails, M9 straps 0.8 um wide with each net every 10 um, and via stacks
from the rails to the straps. M8 holds nothing but those stacks. A 16 um pad covers the straps
within 8 um of its bump's column (x = 25, 75, 125 ... um), so three of every five straps of each
net, those between the bump columns, get no feed point at all. Nothing above the rails runs
across the straps, so current reaches those straps and their cells only along the rails, whose
resistance over 10 to 25 um is far too high. The worst point, the lane-1 delay line at
x = 147.6 um, lies midway between the columns at 125 and 175 um. The earlier grid checks fed the
rails along every strap, which hides this, as review finding R10 predicted.

Attempt
=======

M8 straps across M9 (1.6 um wide, each net every 10 um, joined to M9 with a cut pitch of
0.114 um) were tried on a copy of the flow at commit 9021ce7, at the floorplan only. The power
grid generator then could not join the rails to M9: every stack from a rail to its M9 strap must
pass M8, and across every M8 strap of the other net it cannot, so the rails under those straps
are left without a connection.

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (4.3200, 89.9010) - (206.3880, 93.9690) on M2 for nets: VDD, VSS
   ... 310 such channels
   [ERROR PDN-0179] Unable to repair all channels.

A mesh must therefore join the rails to a strap layer below the crossing layer, as the kit's
own grid does with M5 under M6. Here that means vertical straps on M7, joined to the rails
through M3 to M6 and to horizontal M8 straps, with M9 on top, and the M7 straps must keep off the
tracks that the top level owns. That grid was not built in this pass, so the IR figure stands as
measured and is listed in ``signoff/pending``.

What was not run: any IR analysis of a changed grid, and the drop with the macros' own power
(the macros are charged only their ``power.macro_mw`` figures, so the drop is an estimate).
