Trial synthesis and the choice of COV_WIDTH
===========================================

The first synthesis of the whole RTL (commit 924da24) was repeated at each ``COV_WIDTH`` from 16 to 20 with every
unit kept as its own module, so that cells can be counted by unit (``tools/unit_counts.sh``, tabulated by
``scripts/unit_counts.py`` into ``runs/unit_counts.csv``). Cells are standard cells without the 14 macros, before
placement, scan and repair. The flat synthesis of the flow at width 18 gave 44,151 cells, close to the 44,713 here.

=====================  ======  ======  ======  ======  ======
Unit                   16      17      18      19      20
=====================  ======  ======  ======  ======  ======
Kalman lane            14,989  16,557  17,955  19,605  20,893
Arctangent lane        8,334   8,531   8,436   8,396   8,472
Scheduler              3,185   3,162   3,158   3,176   3,182
Map wrappers (8)       2,817   2,806   2,808   2,813   2,804
Router                 2,376   2,411   2,394   2,395   2,430
Stream output          1,921   1,917   1,925   1,916   1,918
Queue                  1,591   1,598   1,592   1,590   1,594
Configuration          1,529   1,563   1,588   1,609   1,613
Noise unit             1,502   1,545   1,518   1,554   1,549
State wrappers (4)     957     970     981     980     991
Others and top level   2,375   2,389   2,358   2,358   2,440
Total                  41,576  43,449  44,713  46,392  47,885
Registers              7,782   7,844   7,904   7,966   8,026
=====================  ======  ======  ======  ======  ======

Each step of ``COV_WIDTH`` adds about 1,600 cells, nearly all in the Kalman lane's nine multipliers, as the plan
expected. The rest of the design does not depend on the width and already holds about 26,600 cells, against the
17,000 that the plan's estimate gave it. The main differences are the arctangent lane (8,300 against 6,000), the map
and state wrappers' input and capture registers (3,800, which the plan did not count separately), and the scheduler,
router and queue (7,100 against 4,000).

``COV_WIDTH`` is set to 16, the width nearest 33,000 cells. At 41,576 cells the design is still 26% above the
planned size. The planned size is an estimate, and nothing is cut or padded to meet it: every unit carries function
that the specification asks for. The locked ceiling of 66,000 cells (and the size check's 1.5 times that) is far away.
The run also tests the plan's review finding on the noise word: the map format stays 16 bits at widths 16 and 20.
