=============================================
Layer RC and stage margins against extraction
=============================================

The requirements hold the technology set-up's unit R and C on M2 to M7 to within 5% of OpenRCX's
averages, and each stage's setup slack less its margin to within 20 ps of the extracted slack,
on average over the stage's 200 worst endpoints. Neither had been measured. Every stage from
detailed placement to detailed routing now writes the slack of its 200 worst setup endpoints at
SS in mode ``func`` (``reports/place_endpoints.tsv``, ``cts_``, ``grt_`` and ``drt_``), the
detailed route's from the ECO stage's first extraction, before any repair. The final stage times
the same endpoints on its extracted wires (``final_endpoints.tsv``). ``make check-rc`` and
``make check-margins`` compare them.

Five builds were made in a separate worktree with ``make check-rc check-margins
check-correlation`` (3 threads for run A, 4 for the others). Run A started from an empty build
folder. Runs B to E used the same folder, where the changed set-up or margins redid every stage
from the floorplan on, and synthesis wherever its inputs had changed. Each run is named by its
commit below. The other work that
landed between them is in them too (the ``LANES`` parameter from run B on, the register channel
and the reset input delays in run E). Synthesis gave 191,006 cells up to run D and 193,576 in
run E.

Layer RC
========

OpenRCX runs on the final DEF with the kit's rules, one resistor for every wire shape and via
(``-max_res 0 -no_merge_via_res``), and the R and C (ground and coupling) of the wire segments of
signal and clock nets are summed by layer and divided by their drawn length. The flow's own
extraction cannot give this, since the router's extractor keeps no shape for its nodes.

The set-up had taken M2 to M7 from the kit's RC file, whose values were fitted to whole nets of
other designs. On run A, R was 13 to 56% high on M2 to M4 and C 9 to 15% high on M2 to M5:

.. code-block:: text

         layer  segments  length um  R set-up  R OpenRCX   error  C set-up  C OpenRCX   error
   MISS  M2       735806     196589     46.23      29.71  +55.6%    0.1845     0.1603  +15.1%
   MISS  M3       694678     369768     36.33      31.29  +16.1%    0.1540     0.1419   +8.5%
   MISS  M4       289279     311299     20.31      18.04  +12.6%    0.1894     0.1684  +12.5%
   MISS  M5       166146     324771     19.30      18.99   +1.6%    0.1716     0.1576   +8.9%
   pass  M6       106411     271659     11.86      11.88   -0.1%    0.1761     0.1717   +2.6%
   pass  M7        42711     143427     12.53      12.51   +0.2%    0.1470     0.1459   +0.8%

The set-up now carries run A's averages for all six layers (commit 2e67b18). OpenRCX's R is
exactly the rules' sheet resistance over the drawn width, so it does not move between layouts.
C moved by up to 2.0% over the later runs.

.. list-table::
   :header-rows: 1

   * - layer
     - R before (ohm/um)
     - R after
     - C before (fF/um)
     - C after
     - C error, runs B, C, D, E
   * - M2
     - 46.23
     - 29.71
     - 0.1845
     - 0.1603
     - +0.2, -0.6, -0.2, +0.2
   * - M3
     - 36.33
     - 31.29
     - 0.1540
     - 0.1419
     - +1.1, +0.6, +0.4, +0.6
   * - M4
     - 20.31
     - 18.04
     - 0.1894
     - 0.1684
     - -0.9, -1.4, -1.4, +0.5
   * - M5
     - 19.30
     - 18.99
     - 0.1716
     - 0.1576
     - +1.8, +1.2, +1.4, +2.0
   * - M6
     - 11.86
     - 11.88
     - 0.1761
     - 0.1717
     - +0.2, -0.2, -0.1, +1.0
   * - M7
     - 12.53
     - 12.51
     - 0.1470
     - 0.1459
     - +1.7, +1.4, +1.4, +1.5

The R errors are 0.0% on every layer in every later run.

Stage margins
=============

The old margins (placement 45, clock tree 30, global route 15, detailed route 0 ps) had every
stage predicting too little slack by 20 to 70 ps. The gap is the stage's slack less its margin,
less the extracted slack of the same endpoints; the spread is its standard deviation.

.. code-block:: text

         stage  endpoints  margin  stage less extracted  mean gap  spread             range
   MISS  place        200    45.0                  -8.8     -53.8    12.9    -95.9    -26.4
   MISS  cts          200    30.0                 -39.9     -69.9    15.3   -126.0    -37.0
   MISS  grt          200    15.0                  -5.0     -20.0     5.7    -36.5     -6.3
   pass  drt          200     0.0                  +0.0      +0.0     0.4     -3.1     +2.3

Every stage reads worse than extraction. Part of it is that the later stages still repair those
endpoints (the clock tree's 200 worst sit at -2.6 ps on average after its own repair and at
+37.3 ps on the final layout), and part is the estimate itself. The two were not separated.
Each margin was then set to the measured mean and checked by the next build:

.. list-table::
   :header-rows: 1

   * - run, commit
     - layer RC
     - margins place, cts, grt, drt (ps)
     - stage less extracted (ps)
     - mean gap (ps)
     - final setup WNS, TNS (ps)
   * - A, cce0578
     - kit
     - 45, 30, 15, 0
     - -8.8, -39.9, -5.0, 0.0
     - -53.8, -69.9, -20.0, 0.0
     - +8.2, 0
   * - B, 1ffd0a1
     - measured
     - -10, -40, -5, 0
     - -0.3, -39.7, -5.4, -12.5
     - +9.7, +0.3, -0.4, -12.5
     - +2.5, 0
   * - C, ded683f
     - measured
     - 0, -40, -5, 0
     - -9.1, -39.7, -14.7, -17.8
     - -9.1, +0.3, -9.7, -17.8
     - -9.7, -21.1
   * - D, e87a827
     - measured
     - -5, -40, 0, 0
     - -2.8, -44.5, -8.8, -15.4
     - +2.2, -4.5, -8.8, -15.4
     - -15.2, -29.3
   * - E, 97077d2
     - measured
     - -5, -40, 5, 0
     - -6.6, -44.7, +1.2, -0.2
     - -1.6, -4.7, -3.8, -0.2
     - +4.6, 0

Every run from B on meets the 20 ps bar at every stage, but the mean over 200 endpoints is not
what closes timing. In runs C and D the global-route stage ended within 3 ps of zero, the
detailed routes then read 12 to 14 ps worse at their worst endpoint, and the ECO stage, which
aims 5 ps past zero, ended at -9.7 and -15.2 ps (in D it rerouted 2,915 nets and lost 3 ps).
Runs A and B, whose global route ended at +17.0 and +2.5 ps, closed. The global-route margin is
therefore 5 ps rather than the measured mean of -10 (runs B, C and D), the most that keeps every
run's mean gap within 20 ps (-10.0, -10.4, -19.7 and -13.8 on runs A to D). The placement margin
is the mean of runs B to D (-4.1, so -5) and the clock tree's -40 (-39.7, -39.7, -44.5). The
detailed route keeps 0, because it is timed on its own extraction and its gap is what the ECO
then gains.

Run E, with the shipped margins, closed: global route ended at +13.2 ps, the detailed routes read
+3.5 ps, the ECO rerouted 23 nets, and the final layout meets setup at +4.6 ps with 0 router
violations and hold at +11.1 ps at FF. Its check:

.. code-block:: text

         stage  endpoints  margin  stage less extracted  mean gap  spread             range
   pass  place        200    -5.0                  -6.6      -1.6     8.9    -33.5    +16.2
   pass  cts          200   -40.0                 -44.7      -4.7     8.9    -46.5    +12.4
   pass  grt          200     5.0                  +1.2      -3.8     3.9    -22.3     +4.0
   pass  drt          200     0.0                  -0.2      -0.2     2.3    -29.0     +1.2

Fail demonstrations
===================

Both scripts were run once on a bad input, on run A's reports. A set-up file with M3's R scaled
by 1.2 (37.54 in place of 31.29 ohm/um) gives ``MISS  M3 ... +20.0%`` and exit 1, with the other
five layers passing. The margins of run B with the clock tree's set to -10 in place of -40 give
``MISS  cts ... mean gap -29.9`` and exit 1. A missing report folder or extraction table gives
``MISS  no ...`` and exit 1 from either script.

Not checked, or missed
======================

* The flow's timing after routing uses the router's own extraction, not OpenRCX. On the same
  layouts it puts 9.3 to 9.5% more capacitance on the nets in total (279.0 against 255.2 pF in
  run A, 274.3 against 250.6 pF in run B), so the set-up that matches OpenRCX reads lower than
  the flow's own extraction. This was not traced further.
* The per-layer averages include clock nets, and the drawn length includes the line ends, as
  OpenRCX's resistance does.
* The margins rest on four runs with the measured RC, and the per-stage means moved by up to
  9 ps between runs with small changes. The stage gap mixes the estimate's error with the later
  stages' repair.
* The global-route delay correlation (``make check-correlation``) is still missed by a few
  paths: 5, 3, 11 and 10 beyond 5% in runs B to E, against 8 in run A, mostly on the transform's
  partial-product registers.
* The sign-off command was not run on these layouts.

Floorplan to final took about 10 minutes at 4 threads, with a peak of 4.4 to 4.8 GB in detailed
routing and the ECO. The OpenRCX measurement takes 6 to 9 minutes on one thread and 5.7 GB.
