.. ============================================================================
.. ci_steps.rst  Steps of make ci with their times
.. ============================================================================

================
Steps of make ci
================

The table was written by ``scripts/ci_table.py`` from the output of
``make ci`` (``.ci/run``) on a clean clone of commit 44dca26, alone on the
machine, with an empty build folder. Times are in seconds from the start of
CI. Background jobs are the sign-off command's RTL checks of each level
(lock or design, bench, coverage and mutants) and the flows of the grade,
the compact outline and the low-power revision through placement with
their checks and equivalence.
A step marked critical lies on the path that ends CI.

.. table:: Steps of make ci

   =====================  ==========  =======  =====  =====  ========  ========
   Step                   Runs        Verdict   From     To   Seconds  Critical
   =====================  ==========  =======  =====  =====  ========  ========
   tools                  foreground  PASS         0      0         0  yes
   eco1-sources           foreground  PASS         0      1         1  yes
   bench-random-state     foreground  PASS         1     23        22  yes
   ci-function            background  -            1    280       279  yes
   ci-eco1-function       background  -            1    300       299  yes
   grade-sources          foreground  PASS        23     24         1  yes
   compact-sources        foreground  PASS        24     25         1  yes
   ci-grade-flow          background  -           24    118        94  
   ci-grade-function      background  -           24    317       293  
   lp-sources             foreground  PASS        25     26         1  yes
   ci-compact-flow        background  -           25    144       119  
   ci-compact-function    background  -           25    310       285  
   flow                   foreground  PASS        26     95        69  yes
   ci-lp-flow             background  -           26    144       118  
   ci-lp-function         background  -           26    318       292  
   equivalence            foreground  PASS        95    104         9  yes
   scan-chains            foreground  PASS       104    107         3  yes
   scan-shift             foreground  PASS       107    111         4  yes
   scan-capture           foreground  PASS       111    116         5  yes
   reset-x-rtl            foreground  PASS       116    119         3  yes
   reset-x-placed         foreground  PASS       119    122         3  yes
   signoff-early          foreground  PASS       122    164        42  yes
   signoff-function       foreground  PASS       280    280         0  yes
   eco1-function          foreground  PASS       300    300         0  yes
   eco1-equivalence       foreground  PASS       300    303         3  yes
   grade-flow             foreground  PASS       303    303         0  yes
   grade-flow-status      foreground  PASS       303    303         0  yes
   grade-random-state     foreground  PASS       303    324        21  yes
   grade-reset-x-rtl      foreground  PASS       324    326         2  yes
   grade-signoff-early    foreground  PASS       326    351        25  yes
   grade-function         foreground  PASS       351    351         0  yes
   compact-flow           foreground  PASS       351    351         0  yes
   compact-flow-status    foreground  PASS       351    351         0  yes
   compact-random-state   foreground  PASS       351    369        18  yes
   compact-reset-x-rtl    foreground  PASS       369    372         3  yes
   compact-signoff-early  foreground  PASS       372    395        23  yes
   compact-function       foreground  PASS       395    395         0  yes
   mends                  foreground  PASS       395    403         8  yes
   grade-mends            foreground  PASS       403    408         5  yes
   mends-before           foreground  PASS       408    414         6  yes
   mends-faults           foreground  PASS       414    437        23  yes
   lp-lockstep            foreground  PASS       437    481        44  yes
   lp-lockstep-faults     foreground  PASS       481    501        20  yes
   lp-flow                foreground  PASS       501    501         0  yes
   lp-flow-status         foreground  PASS       501    501         0  yes
   lp-random-state        foreground  PASS       501    523        22  yes
   lp-reset-x-rtl         foreground  PASS       523    525         2  yes
   lp-signoff-early       foreground  PASS       525    548        23  yes
   lp-function            foreground  PASS       548    548         0  yes
   =====================  ==========  =======  =====  =====  ========  ========

41 steps passed and 0 failed in 548 s. Critical path: tools, eco1-sources, bench-random-state, grade-sources, compact-sources, lp-sources, flow, equivalence, scan-chains, scan-shift, scan-capture, reset-x-rtl, reset-x-placed, signoff-early, ci-function, signoff-function, ci-eco1-function, eco1-function, eco1-equivalence, grade-flow, grade-flow-status, grade-random-state, grade-reset-x-rtl, grade-signoff-early, grade-function, compact-flow, compact-flow-status, compact-random-state, compact-reset-x-rtl, compact-signoff-early, compact-function, mends, grade-mends, mends-before, mends-faults, lp-lockstep, lp-lockstep-faults, lp-flow, lp-flow-status, lp-random-state, lp-reset-x-rtl, lp-signoff-early, lp-function.
