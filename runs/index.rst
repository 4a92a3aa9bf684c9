.. ============================================================================
.. index.rst  Table of layout runs of sdu
.. ============================================================================

==========
Run table
==========

Each row is one run of the flow on the commit named, at the stage that it
reached. Slack is in ns at the slow corner (setup) and the fast corner
(hold), in the func mode unless the record says otherwise. Area is the
standard-cell count and the utilization of the core. A dash marks a figure
that the stage does not give. The records beside this file explain the runs
that decided something.

.. table:: Runs

   ====  ========  ===========  =======  =====  =======  ========  =====  ================  ==================
   Run   Commit    Stage        WNS      TNS    Hold     Overflow  DRC    Cells, util.      Record
   ====  ========  ===========  =======  =====  =======  ========  =====  ================  ==================
   01    61e1cfb   placement    +0.545   0      -0.61    -         -      34,054, 57%       01_first_placement
   02    d918c77   placement    +0.796   0      -0.63    -         -      29,665, 57%       02_locator_size
   03    f547e8a   placement    +0.795   0      -0.63    -         -      29,939, 57%       03_scan_stitch
   04    b93d82c   clock tree   +0.021   0      +0.078   -         -      31,864, 57.9%     04_clock_tree
   05    b93d82c   final        +1.254   0      +0.078   2 edges   0      33,396, 58.2%     05_first_layout
   06    dc97c4b   sign-off     +1.270   0      +0.073   2 edges   0      33,396, 58.2%     06_signoff
   07    de4c8ca   final        +1.488   0      +0.091   0         0      31,670, 58.0%     07_closure
   08    5cd3e24   sign-off     +1.396   0      +0.054   0         0      31,359, 57.9%     08_release
   09    3f22a24   ECO 1        +1.275   0      +0.079   0         0      33,394, 58.6%     09_eco1
   10    84ff5f9   ECO 2        +1.274   0      +0.078   0         0      34,705, 59.0%     10_eco2
   11    d21de13   ECO 3        +1.274   0      +0.078   0         0      34,705, 59.0%     11_eco3
   12    835bd29   150, final   -0.020   -0.04  +0.093   0         0      34,985, 58.7%     12_grade_first_layout
   13    835bd29   150, final   +0.188   0      +0.064   0         0      35,219, 58.8%     12_grade_first_layout
   14    c918328   150, final   +0.238   0      +0.091   0         0      37,852, 59.4%     14_grade_spares
   15    a8ad52a   150, final   +0.238   0      +0.089   0         0      37,692, 59.4%     14_grade_spares
   16    fbeea31   sign-off     +0.258   0      +0.088   0         -      37,692, 59.4%     16_grade_signoff
   17    add7339   sign-off     +0.258   0      +0.088   0         0      37,693, 59.4%     16_grade_signoff
   18    b8dc0a6   compact      +1.203   0      +0.051   3 tracks  0      35,443, 71.2%     18_compact_layouts
   19    b8dc0a6   compact      -3.934   -      +0.033   8 tracks  -      -                 18_compact_layouts
   20    b8dc0a6   trials       -        -      -        0 to 39   -      -                 18_compact_layouts
   21    dfdf6cc   compact      +1.187   0      +0.088   0         0      35,782, 71.2%     18_compact_layouts
   22    61549ec   sign-off     +1.179   0      +0.083   0         0      35,782, 71.2%     22_compact_signoff
   23    155b333   low power    +0.942   0      +0.051   -         0      -                 23_lp_layouts
   24    ce302bd   trials       -        -      -        11 to 35  0      35,288 to 36,815  23_lp_layouts
   25    219c9a6   low power    +0.456   0      +0.092   -         0      34,931, 71.0%     23_lp_layouts
   26    985f92a   low power    +0.553   0      +0.064   0         0      34,676, 70.8%     23_lp_layouts
   27    0ee9ca1   true power   -        -      -        -         -      -                 27_true_power
   28    985f92a   low power    -        -      -        -         -      -                 23_lp_layouts
   29    8803018   low power    +0.577   0      +0.058   1         0      34,851, 70.9%     23_lp_layouts
   30    8803018   sign-off     +0.679   0      +0.061   1         0      34,851, 70.9%     30_lp_signoff
   31    41137f4   sign-off     -        -      -        -         -      -                 30_lp_signoff
   32    e0607e8   release      +0.679   0      +0.061   1         0      34,851, 70.9%     30_lp_signoff
   33    4139d85   2.1, final   +0.192   0      +0.082   -         0      37,942, 59.5%     33_mends
   34    4139d85   3.2, final   +0.930   0      +0.086   -         0      34,994, 70.9%     33_mends
   35    4139d85   sign-off     -        -      -        -         -      -                 33_mends
   36    24e7b6e   2.1, final   +0.367   0      +0.050   0         0      39,285, 59.7%     33_mends
   37    24e7b6e   3.2, final   +0.767   0      +0.070   3         0      35,329, 71.1%     33_mends
   38    6a7b856   sign-off     +0.783   0      +0.065   -         -      35,329, 71.1%     33_mends
   39    fea289e   sign-off     +0.783   0      +0.065   3         0      35,329, 71.1%     33_mends
   40    5dee0fc   release      +0.783   0      +0.065   3         0      35,329, 71.1%     33_mends
   41    5dee0fc   sign-off     -        -      -        -         -      -                 33_mends
   ====  ========  ===========  =======  =====  =======  ========  =====  ================  ==================

Hold before the clock tree is read with ideal clocks and is repaired after
the tree is built. The overflow of runs 05 and 06 was counted from the
router's congestion report, which the router writes only when an edge is
short, so the count could come from an earlier run's file (run 07). From run
07 on it is the router's own final figure in tracks. Run 09 is ECO 1 on run
08's routed database (release 1.1); its overflow is that of the incremental
global route of the changed nets. Run 10 is ECO 2 on run 09's routed
database (release 1.2), with no repair; its cells include the 1,311 spare
and tie cells.
Run 11 is ECO 3 on run 10's routed database (release 1.3), a metal-only
change with no repair; its overflow is that of the global route of the 18
changed nets with every other net held.
Runs 12 to 16 are the 150 MHz grade (level ``sdu_150``), laid out from its
own synthesis with the grade's settings; their slack is the worst over the
four modes at 6.667 ns. Runs 12 to 15 were made on the working tree on top
of the commit named, runs 12 and 13 without the spare cells, and their
cells and utilization are those of the clock tree stage. Run 16 is ``make
signoff-record`` on a clean checkout of all five configurations, which
compared releases 1.0 to 1.3 with their records; its grade layout is run
15's with the spare cells' supply pins joined, and its sign-off run of the
grade failed one antenna net and was stopped before its DRC ended (slack
from the sign-off command's timing groups). Run 17 is the grade's sign-off
run with its antenna stage, the sign-off of release 2.0.

Runs 18 to 21 are the compact outline (release 3.0), whose utilization
counts the macros over a core 17% smaller. Run 18 stopped in its antenna
stage, run 19 after detailed routing; their slack is from the routed
layout, run 19's in the tap mode. Run 20 is a series of trials taken to the
clock tree and a global route (table in its record). Run 22 is the sign-off
of all six configurations on a clean checkout, the compact outline's slack
from the sign-off command.

Runs 23 to 29 are the low-power revision (level ``sdu_lp``, release 3.1),
each taken to a routed layout in about seven minutes; their slack is the
worst over the four modes, which is the tap mode from run 25 on. Run 23 is
the first layout, run 24 a series of clock-tree trials from its placement
(table in its record), run 25 the revision's settings, run 26 the chain-end
fix and the leaf sizing, whose trial is the row, run 28 the spare grid laid
for 170 um (power only) and run 29 the spares fixed in place, the final
layout. Overflow is that of the global route after its repair. Run 27 gives
the macros' counted power and IR of releases 1.0 to 3.0 on run 22's
layouts. Run 30 is the revision's sign-off run on a clean checkout, which
rebuilt all seven layouts and recorded the revision, run 31 the earlier six
configurations compared with their records on layouts equal to run 30's,
and run 32 the revision's release run; their slack is the sign-off
command's.

Runs 33 to 40 carry the RTL mends into the 150 MHz grade (release 2.1) and
the low-power revision (release 3.2). Runs 33 and 34 are the first layouts
with the mends of commit 4139d85 and run 35 the grade's sign-off run on its
layout, stopped after its crossings check failed; runs 36 and 37 are the
final layouts, with the review's mends and the scan stitch reading each
level's synchronizers. Runs 38 to 40 are the sign-off runs of both levels,
run 39 on a clean checkout with its figures recorded and run 40 with the
release bars; their rows give the revision's figures, and the grade's
(+0.374 and +0.067 ns, 39,285 cells, 59.7%) are in the record. Run 41
compared releases 1.0 to 1.3 and 3.0 with their records on run 39's
build.
