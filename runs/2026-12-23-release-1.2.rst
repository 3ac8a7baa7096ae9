Release 1.2: scan order along the tree, SRAM clocks, clock trees and budgets
===========================================================================

Release 1.2 lays the base layers of both levels again to recover the hold
buffers, cells and clock power of release 1.1 that repair nothing (design
review, R5 to R8). The RTL, the outline, the pins and pin order, the spare
cells and the testbench are those of release 1.1.

Runs
----

=====================  ==========  =====================================================
Run                    Commit      What it is
=====================  ==========  =====================================================
``release-figures-1``  ``5f3dbaf``  release 1.1 built again from a clean checkout into an
                                   empty build folder, the sign-off's parasitics and
                                   power checks run on it (``--only parasitics,power``),
                                   and this release's ``make release-figures`` on that
``slice-signoff-9``    ``cdde4c2``  whole sign-off of the final slice, ``--record``
``top-signoff-12``     ``659abe0``  whole sign-off of the final top, ``--record``
``flat-timing-9``      ``659abe0``  ``make flat-timing`` on the netlists and parasitics
                                   of the two runs above
``release-figures-2``  ``659abe0``  ``make release-figures`` on the same runs
=====================  ==========  =====================================================

The slice built again from ``5f3dbaf`` gave 57.4654 mW, the figure that
``slice-signoff-5`` recorded, so the layouts before are release 1.1's. Every
other run of this release is listed in ``runs/runs.csv``.

Figures before and after
------------------------

The tables are the output of ``python3 scripts/release_figures.py --before
release-figures-1 --after release-figures-2`` (the folders
``build/checks/final`` of the two runs), with rows that are zero on both
sides left out. Power is at TT on the bench workload, as the sign-off's
power check gives it. Logic is the level's power less its macros', clock
included. Release 1.1's top ran the power check alone, which counts the
top's own cells: its total of 20.914 mW is that, and the whole run
``top-signoff-6`` gave 480.637 mW with the slices.

Hold buffers by class
---------------------

==========================  ======================  ======  =====  ======
class                       figure                  before  after  change
==========================  ======================  ======  =====  ======
slice inputs                tcpnorm_slice buffers      491   1101    +610
slice inputs                tcpnorm_slice area um2    43.3  105.0   +61.7
SRAM inputs                 tcpnorm_slice buffers      478      0    -478
SRAM inputs                 tcpnorm_slice area um2    41.0    0.0   -41.0
top inputs                  tcpnorm buffers            379    361     -18
top inputs                  tcpnorm area um2          32.0   29.8    -2.2
register to register        tcpnorm_slice buffers        1      0      -1
register to register        tcpnorm_slice area um2     0.1    0.0    -0.1
register to register        tcpnorm buffers              0      1      +1
register to register        tcpnorm area um2           0.0    0.1    +0.1
register to register, scan  tcpnorm_slice buffers     1332     69   -1263
register to register, scan  tcpnorm_slice area um2    98.6    5.1   -93.5
register to register, scan  tcpnorm buffers            923     96    -827
register to register, scan  tcpnorm area um2          72.5    7.3   -65.2
slice inputs, scan          tcpnorm_slice buffers        7      9      +2
slice inputs, scan          tcpnorm_slice area um2     0.6    0.8    +0.2
total                       tcpnorm_slice buffers     2309   1179   -1130
total                       tcpnorm_slice area um2   183.6  110.9   -72.7
total                       tcpnorm buffers           1302    458    -844
total                       tcpnorm area um2         104.5   37.1   -67.4
==========================  ======================  ======  =====  ======

Cells and area
--------------

=============  ==================  ========  ========  ======
level          figure              before    after     change
=============  ==================  ========  ========  ======
tcpnorm_slice  cells at placement     27106     27163     +57
tcpnorm_slice  cells                  29850     28791   -1059
tcpnorm_slice  cell area um2         4856.7    4787.5   -69.2
tcpnorm_slice  taps                     972       968      -4
tcpnorm_slice  fill                   95310     96352   +1042
tcpnorm_slice  macros                     8         8      +0
tcpnorm_slice  macro area um2        2247.2    2247.2    +0.0
tcpnorm        cells at placement     26189     25405    -784
tcpnorm        cells                  28011     26588   -1423
tcpnorm        cell area um2         4143.5    4056.4   -87.0
tcpnorm        taps                    2128      2128      +0
tcpnorm        fill                  698624    701774   +3150
tcpnorm        macros                     8         8      +0
tcpnorm        macro area um2      101199.2  101199.2    +0.0
=============  ==================  ========  ========  ======

Clock tree
----------

=============  ===============  =======  =======  ======
level          figure           before   after    change
=============  ===============  =======  =======  ======
tcpnorm_slice  buffers              442      448      +6
tcpnorm_slice  buffers um2       104.74   104.89   +0.15
tcpnorm_slice  clock gates           17       17      +0
tcpnorm_slice  clock gates um2    11.90    11.90   +0.00
tcpnorm_slice  nets                 460      466      +6
tcpnorm_slice  wire um          18336.6  17938.2  -398.4
tcpnorm        buffers              432      395     -37
tcpnorm        buffers um2       100.60    91.43   -9.17
tcpnorm        clock gates           26       35      +9
tcpnorm        clock gates um2    16.14    21.96   +5.82
tcpnorm        nets                 459      431     -28
tcpnorm        wire um          18941.9  19268.0  +326.1
=============  ===============  =======  =======  ======

Clock arrivals in ps
--------------------

================  ==================  ======  =====  ======
level and corner  figure              before  after  change
================  ==================  ======  =====  ======
tcpnorm_slice SS  registers earliest   229.0  221.5    -7.5
tcpnorm_slice SS  registers mean       235.7  228.8    -6.9
tcpnorm_slice SS  registers latest     248.1  236.3   -11.8
tcpnorm_slice SS  macros earliest      145.5  170.9   +25.4
tcpnorm_slice SS  macros latest        212.2  181.4   -30.8
tcpnorm_slice SS  least lead            23.5   47.4   +23.9
tcpnorm_slice SS  most lead             90.3   57.9   -32.4
tcpnorm_slice SS  spread to macros     102.6   65.4   -37.2
tcpnorm_slice SS  spread all           102.6   65.4   -37.2
tcpnorm_slice FF  registers earliest   119.5  115.2    -4.3
tcpnorm_slice FF  registers mean       126.1  122.7    -3.4
tcpnorm_slice FF  registers latest     135.6  128.8    -6.8
tcpnorm_slice FF  macros earliest       95.8   96.9    +1.1
tcpnorm_slice FF  macros latest        134.0  101.4   -32.6
tcpnorm_slice FF  least lead            -7.9   21.3   +29.2
tcpnorm_slice FF  most lead             30.3   25.9    -4.4
tcpnorm_slice FF  spread to macros      39.9   32.0    -7.9
tcpnorm_slice FF  spread all            39.9   32.0    -7.9
tcpnorm SS        registers earliest   498.7  444.3   -54.4
tcpnorm SS        registers mean       526.9  460.2   -66.7
tcpnorm SS        registers latest     539.6  482.6   -57.0
tcpnorm SS        macros earliest      283.2  230.7   -52.5
tcpnorm SS        macros latest        301.1  261.6   -39.5
tcpnorm SS        least lead           225.7  198.6   -27.1
tcpnorm SS        most lead            243.6  229.5   -14.1
tcpnorm SS        spread to macros     256.4  251.9    -4.5
tcpnorm SS        spread all           256.4  251.9    -4.5
tcpnorm FF        registers earliest   278.1  233.9   -44.2
tcpnorm FF        registers mean       293.3  250.2   -43.1
tcpnorm FF        registers latest     304.4  268.4   -36.0
tcpnorm FF        macros earliest      157.9  118.0   -39.9
tcpnorm FF        macros latest        173.5  158.0   -15.5
tcpnorm FF        least lead           119.8   92.2   -27.6
tcpnorm FF        most lead            135.4  132.2    -3.2
tcpnorm FF        spread to macros     146.5  150.4    +3.9
tcpnorm FF        spread all           146.5  150.4    +3.9
================  ==================  ======  =====  ======

SRAM clock pins of tcpnorm_slice in ps
--------------------------------------

===============================================  ==========  ======  =====  ======
pin                                              figure      before  after  change
===============================================  ==========  ======  =====  ======
u_state.g_bank[0].g_word[0].u_sram.u_macro/rclk  SS arrival   210.4  170.9   -39.5
u_state.g_bank[0].g_word[0].u_sram.u_macro/rclk  SS lead       25.3   57.9   +32.6
u_state.g_bank[0].g_word[0].u_sram.u_macro/rclk  FF arrival   134.0   99.4   -34.6
u_state.g_bank[0].g_word[0].u_sram.u_macro/rclk  FF lead       -7.9   23.3   +31.2
u_state.g_bank[0].g_word[0].u_sram.u_macro/wclk  SS arrival   209.9  170.9   -39.0
u_state.g_bank[0].g_word[0].u_sram.u_macro/wclk  SS lead       25.8   57.9   +32.1
u_state.g_bank[0].g_word[0].u_sram.u_macro/wclk  FF arrival   133.5   99.5   -34.0
u_state.g_bank[0].g_word[0].u_sram.u_macro/wclk  FF lead       -7.4   23.2   +30.6
u_state.g_bank[0].g_word[1].u_sram.u_macro/rclk  SS arrival   145.5  179.6   +34.1
u_state.g_bank[0].g_word[1].u_sram.u_macro/rclk  SS lead       90.2   49.2   -41.0
u_state.g_bank[0].g_word[1].u_sram.u_macro/rclk  FF arrival    95.8   99.7    +3.9
u_state.g_bank[0].g_word[1].u_sram.u_macro/rclk  FF lead       30.2   23.0    -7.2
u_state.g_bank[0].g_word[1].u_sram.u_macro/wclk  SS arrival   145.5  179.0   +33.5
u_state.g_bank[0].g_word[1].u_sram.u_macro/wclk  SS lead       90.3   49.8   -40.5
u_state.g_bank[0].g_word[1].u_sram.u_macro/wclk  FF arrival    95.8   99.2    +3.4
u_state.g_bank[0].g_word[1].u_sram.u_macro/wclk  FF lead       30.3   23.5    -6.8
u_state.g_bank[0].g_word[2].u_sram.u_macro/rclk  SS arrival   206.1  177.0   -29.1
u_state.g_bank[0].g_word[2].u_sram.u_macro/rclk  SS lead       29.6   51.8   +22.2
u_state.g_bank[0].g_word[2].u_sram.u_macro/rclk  FF arrival   127.2   97.0   -30.2
u_state.g_bank[0].g_word[2].u_sram.u_macro/rclk  FF lead       -1.2   25.7   +26.9
u_state.g_bank[0].g_word[2].u_sram.u_macro/wclk  SS arrival   206.0  177.0   -29.0
u_state.g_bank[0].g_word[2].u_sram.u_macro/wclk  SS lead       29.7   51.8   +22.1
u_state.g_bank[0].g_word[2].u_sram.u_macro/wclk  FF arrival   127.1   97.0   -30.1
u_state.g_bank[0].g_word[2].u_sram.u_macro/wclk  FF lead       -1.0   25.7   +26.7
u_state.g_bank[0].g_word[3].u_sram.u_macro/rclk  SS arrival   206.1  179.7   -26.4
u_state.g_bank[0].g_word[3].u_sram.u_macro/rclk  SS lead       29.6   49.2   +19.6
u_state.g_bank[0].g_word[3].u_sram.u_macro/rclk  FF arrival   129.2   99.7   -29.5
u_state.g_bank[0].g_word[3].u_sram.u_macro/rclk  FF lead       -3.2   23.0   +26.2
u_state.g_bank[0].g_word[3].u_sram.u_macro/wclk  SS arrival   206.0  179.1   -26.9
u_state.g_bank[0].g_word[3].u_sram.u_macro/wclk  SS lead       29.7   49.7   +20.0
u_state.g_bank[0].g_word[3].u_sram.u_macro/wclk  FF arrival   129.2   99.2   -30.0
u_state.g_bank[0].g_word[3].u_sram.u_macro/wclk  FF lead       -3.1   23.5   +26.6
u_state.g_bank[1].g_word[0].u_sram.u_macro/rclk  SS arrival   209.5  181.3   -28.2
u_state.g_bank[1].g_word[0].u_sram.u_macro/rclk  SS lead       26.2   47.5   +21.3
u_state.g_bank[1].g_word[0].u_sram.u_macro/rclk  FF arrival   131.3  101.3   -30.0
u_state.g_bank[1].g_word[0].u_sram.u_macro/rclk  FF lead       -5.2   21.4   +26.6
u_state.g_bank[1].g_word[0].u_sram.u_macro/wclk  SS arrival   209.4  181.4   -28.0
u_state.g_bank[1].g_word[0].u_sram.u_macro/wclk  SS lead       26.3   47.4   +21.1
u_state.g_bank[1].g_word[0].u_sram.u_macro/wclk  FF arrival   131.2  101.4   -29.8
u_state.g_bank[1].g_word[0].u_sram.u_macro/wclk  FF lead       -5.1   21.3   +26.4
u_state.g_bank[1].g_word[1].u_sram.u_macro/rclk  SS arrival   212.2  178.7   -33.5
u_state.g_bank[1].g_word[1].u_sram.u_macro/rclk  SS lead       23.5   50.1   +26.6
u_state.g_bank[1].g_word[1].u_sram.u_macro/rclk  FF arrival   133.8   96.9   -36.9
u_state.g_bank[1].g_word[1].u_sram.u_macro/rclk  FF lead       -7.8   25.8   +33.6
u_state.g_bank[1].g_word[1].u_sram.u_macro/wclk  SS arrival   211.7  178.7   -33.0
u_state.g_bank[1].g_word[1].u_sram.u_macro/wclk  SS lead       24.0   50.1   +26.1
u_state.g_bank[1].g_word[1].u_sram.u_macro/wclk  FF arrival   133.4   96.9   -36.5
u_state.g_bank[1].g_word[1].u_sram.u_macro/wclk  FF lead       -7.3   25.9   +33.2
u_state.g_bank[1].g_word[2].u_sram.u_macro/rclk  SS arrival   208.1  177.3   -30.8
u_state.g_bank[1].g_word[2].u_sram.u_macro/rclk  SS lead       27.6   51.5   +23.9
u_state.g_bank[1].g_word[2].u_sram.u_macro/rclk  FF arrival   131.1   97.6   -33.5
u_state.g_bank[1].g_word[2].u_sram.u_macro/rclk  FF lead       -5.0   25.1   +30.1
u_state.g_bank[1].g_word[2].u_sram.u_macro/wclk  SS arrival   207.6  178.0   -29.6
u_state.g_bank[1].g_word[2].u_sram.u_macro/wclk  SS lead       28.2   50.8   +22.6
u_state.g_bank[1].g_word[2].u_sram.u_macro/wclk  FF arrival   130.6   98.2   -32.4
u_state.g_bank[1].g_word[2].u_sram.u_macro/wclk  FF lead       -4.5   24.5   +29.0
u_state.g_bank[1].g_word[3].u_sram.u_macro/rclk  SS arrival   207.7  180.5   -27.2
u_state.g_bank[1].g_word[3].u_sram.u_macro/rclk  SS lead       28.0   48.3   +20.3
u_state.g_bank[1].g_word[3].u_sram.u_macro/rclk  FF arrival   130.9  100.5   -30.4
u_state.g_bank[1].g_word[3].u_sram.u_macro/rclk  FF lead       -4.8   22.2   +27.0
u_state.g_bank[1].g_word[3].u_sram.u_macro/wclk  SS arrival   207.6  180.6   -27.0
u_state.g_bank[1].g_word[3].u_sram.u_macro/wclk  SS lead       28.1   48.3   +20.2
u_state.g_bank[1].g_word[3].u_sram.u_macro/wclk  FF arrival   130.8  100.6   -30.2
u_state.g_bank[1].g_word[3].u_sram.u_macro/wclk  FF lead       -4.8   22.1   +26.9
===============================================  ==========  ======  =====  ======

slice clock pins of tcpnorm in ps
---------------------------------

=============================  ==========  ======  =====  ======
pin                            figure      before  after  change
=============================  ==========  ======  =====  ======
gen_slice[0].u_slice/clk_core  SS arrival   284.6  261.6   -23.0
gen_slice[0].u_slice/clk_core  SS lead      242.3  198.6   -43.7
gen_slice[0].u_slice/clk_core  FF arrival   165.9  154.8   -11.1
gen_slice[0].u_slice/clk_core  FF lead      127.4   95.4   -32.0
gen_slice[1].u_slice/clk_core  SS arrival   285.7  256.0   -29.7
gen_slice[1].u_slice/clk_core  SS lead      241.2  204.2   -37.0
gen_slice[1].u_slice/clk_core  FF arrival   166.8  157.0    -9.8
gen_slice[1].u_slice/clk_core  FF lead      126.5   93.2   -33.3
gen_slice[2].u_slice/clk_core  SS arrival   300.0  230.7   -69.3
gen_slice[2].u_slice/clk_core  SS lead      226.8  229.5    +2.7
gen_slice[2].u_slice/clk_core  FF arrival   172.0  118.0   -54.0
gen_slice[2].u_slice/clk_core  FF lead      121.3  132.2   +10.9
gen_slice[3].u_slice/clk_core  SS arrival   301.1  252.6   -48.5
gen_slice[3].u_slice/clk_core  SS lead      225.7  207.6   -18.1
gen_slice[3].u_slice/clk_core  FF arrival   173.5  130.4   -43.1
gen_slice[3].u_slice/clk_core  FF lead      119.8  119.8    +0.0
gen_slice[4].u_slice/clk_core  SS arrival   285.3  237.8   -47.5
gen_slice[4].u_slice/clk_core  SS lead      241.6  222.4   -19.2
gen_slice[4].u_slice/clk_core  FF arrival   157.9  121.5   -36.4
gen_slice[4].u_slice/clk_core  FF lead      135.4  128.7    -6.7
gen_slice[5].u_slice/clk_core  SS arrival   286.7  253.6   -33.1
gen_slice[5].u_slice/clk_core  SS lead      240.2  206.6   -33.6
gen_slice[5].u_slice/clk_core  FF arrival   159.5  131.9   -27.6
gen_slice[5].u_slice/clk_core  FF lead      133.9  118.3   -15.6
gen_slice[6].u_slice/clk_core  SS arrival   283.2  257.3   -25.9
gen_slice[6].u_slice/clk_core  SS lead      243.6  202.9   -40.7
gen_slice[6].u_slice/clk_core  FF arrival   164.9  151.4   -13.5
gen_slice[6].u_slice/clk_core  FF lead      128.4   98.8   -29.6
gen_slice[7].u_slice/clk_core  SS arrival   284.8  258.1   -26.7
gen_slice[7].u_slice/clk_core  SS lead      242.1  202.1   -40.0
gen_slice[7].u_slice/clk_core  FF arrival   166.2  158.0    -8.2
gen_slice[7].u_slice/clk_core  FF lead      127.1   92.2   -34.9
=============================  ==========  ======  =====  ======

Power in mW
-----------

=============  =============  ======  =======  ========
level          figure         before  after    change
=============  =============  ======  =======  ========
tcpnorm_slice  total          57.465   57.438    -0.028
tcpnorm_slice  internal       39.162   39.151    -0.012
tcpnorm_slice  switching       1.267    1.250    -0.017
tcpnorm_slice  leakage         1.036    1.037    +0.001
tcpnorm_slice  clock           1.271    1.225    -0.046
tcpnorm_slice  sequential      2.026    2.034    +0.008
tcpnorm_slice  combinational   0.523    0.529    +0.006
tcpnorm_slice  macro          53.646   53.650    +0.004
tcpnorm_slice  logic           3.820    3.788    -0.032
tcpnorm        total          20.914  480.242  +459.328
tcpnorm        internal        8.049    7.865    -0.185
tcpnorm        switching      12.858   12.868    +0.010
tcpnorm        leakage         0.006    0.007    +0.000
tcpnorm        clock           2.796    2.754    -0.041
tcpnorm        sequential      5.620    5.732    +0.112
tcpnorm        combinational  12.498   12.253    -0.245
tcpnorm        macro           0.000  459.503  +459.503
tcpnorm        logic          20.914   20.739    -0.174
=============  =============  ======  =======  ========

LVT cells
---------

=============  ============  ======  ======  ======
level          figure        before  after   change
=============  ============  ======  ======  ======
tcpnorm_slice  LVT cells       1154    1891    +737
tcpnorm_slice  LVT area um2  118.77  214.44  +95.67
tcpnorm_slice  cells          29850   28791   -1059
tcpnorm_slice  area um2      4856.7  4787.5   -69.2
tcpnorm_slice  LVT cells %     3.87    6.57   +2.70
tcpnorm_slice  LVT area %      2.45    4.48   +2.03
tcpnorm        LVT cells       2509    2261    -248
tcpnorm        LVT area um2  206.03  232.39  +26.36
tcpnorm        cells          28011   26588   -1423
tcpnorm        area um2      4143.5  4056.4   -87.0
tcpnorm        LVT cells %     8.96    8.50   -0.45
tcpnorm        LVT area %      4.97    5.73   +0.76
=============  ============  ======  ======  ======

Targets
-------

==========================================  ==================  ==================  ======
Target                                      Slice               Top                 Met
==========================================  ==================  ==================  ======
scan-hop hold buffers, at most 333 / 230    69                  96                  yes
SRAM input hold buffers, below 478          0                                       yes
other classes at most their 1.1 count       slice inputs 1,101  top inputs 361      slice inputs apart (R8)
                                            (491), given apart  (379)
cells below release 1.1                     28,791 (29,850)     26,588 (28,011)     yes
cell area below release 1.1                 4,787.5 (4,856.7)   4,056.4 (4,143.5)           yes
clock power at TT not above 1.1             1.225 (1.271) mW    2.754 (2.796) mW    yes
latest register clock at SS not above 1.1   236.3 (248.1) ps    482.6 (539.6) ps    yes
logic power at TT below 1.1                 3.788 (3.820) mW    20.739 (20.914) mW  yes
setup at SS, at most 5 ps below 1.1         +109.6 (+59.9) ps        +50.8 (+45.1) ps          yes
hold at FF positive, margins 5 and 15 ps    +4.5 ps         +8.4 ps           yes
every SRAM clock pin 50 +/- 10 ps at SS     47.4 to 57.9 ps                         yes
==========================================  ==================  ==================  ======

Flat timing (``flat-timing-9``): setup +51.4 ps at SS and hold
+4.5 ps at FF on register paths (release 1.1: +44.9 and +3.5 ps),
spread 49.7 ps at SS over 73,130 flip-flops. Block: hold buffers 9,890
(release 1.1: 19,774), cells 256,916 (266,811).

Scan order along the clock tree (R5)
------------------------------------

On release 1.1's slice at the clock stage, every hop between two flops of
one leaf net had at least 16 ps of hold slack at FF, and 1,096 of the 5,895
hops between leaves missed the 5 ps margin: 6% of those whose capturing leaf
came up to 10 ps earlier than the launching one, 28% of those up to 10 ps
later, 82% of those 10 to 20 ps later. The new stage (``6_order``) groups
each chain's flops by leaf and orders the leaves by a tour that charges a
hop its length plus 4 um for each ps by which the capturing leaf is later
than the launching one, less 5 ps.

==================================  ====================  ====================
Stage figure (final layouts)        Slice                 Top
==================================  ====================  ====================
hops between leaves                 5,899 -> 457          2,336 -> 354
scan inputs under the hold margin   716 -> 58 (5 ps)      585 -> 77 (15 ps)
hop length, centre to centre        16,148 -> 20,626 um   19,366 -> 20,750 um
scan-hop hold buffers               1,332 -> 69           923 -> 96
==================================  ====================  ====================

The hop length grows by 28% in the slice and 7% at the top, the price of
following the tree. ``make check-scan-order`` runs the floorplan check's
chain rules on the ordered database of each level and compares each
chain's flops and ends with the placed one: 4 and 5 chains pass. Against
release 1.1's placed slice, whose chains have other flops, it failed on all
four chains, as it should. The scan shift check through all 37 chains and
the shift mode's sign-off pass on the final netlists.

SRAM clocks (R6)
----------------

``release-figures-1`` gives release 1.1's SRAM clock pins leads of 23.5 to
29.7 ps at SS, and 90.2 ps for word 1 of bank 0, which the tree fed from the
root net. At FF seven of the eight trailed the registers' mean by up to
7.9 ps. The path report of a failing SRAM input at the clock stage showed
why:

::

  clkbuf_macro_0/Y (BUFx24_ASAP7_75t_R)     40.50  107.23
  u_sram.u_macro/wclk  (slew 108.8 ps)      47.52  154.76
  library hold time                         50.00  209.41
  slack (VIOLATED)                                 -14.47

The 47.5 ps from the buffer to the pin is the wire up the channel to the
clock pins at its far end, which is as long at FF as at SS. The SRAMs are
now mirrored about x (R180 and MX), so the clock pins sit 4 um above the
leaf buffers, and one trunk buffer drives all eight leaf buffers, fed from
the tree net and sized so that the SRAM arrivals come nearest the
registers' mean less 50 ps. The router needed three rounds on its markers
at the moved pins, so the route stage now allows six.

With every leaf a ``BUFx24`` the first build of this release led by 54.1 to
61.0 ps at SS, one pin 1 ps outside the plan's 50 +/- 10 ps: the leaves
differ by their wires to the trunk. Each leaf now takes the size whose
arrival at its own SRAM comes nearest the aim. ``BUFx16f`` is as fast as
``BUFx24`` there and ``BUFx12`` is 11 ps later with a 62 ps edge at SS, so the
leaf edge may reach 70 ps at SS at the clock stage (the sign-off's clock
pin limit is 60 ps at TT). Six leaves took ``BUFx12`` and one ``BUFx10``. On
the extracted layout (``make sram-clock-slew`` on ``slice-signoff-9``) the
SRAM clock pins see 45.3 to 73.0 ps at SS, 35.5 to 50.7 ps at TT and 30.8
to 39.6 ps at FF; the sign-off's clock check judges register pins only. Every SRAM clock pin now
leads by 47.4 to 57.9 ps at SS and 21.3 to 25.9 ps at FF, no SRAM input
takes a hold buffer, and the spread with the SRAM clocks falls from 102.6
to 65.4 ps at SS. The slice's hold at FF rose from +1.7 ps to +4.5 ps.

The README of release 1.1 gave 73 ps for word 1 of bank 0 and a spread of
125.7 ps; the census measures 90.2 and 102.6 ps on the same layouts.

Clock trees (R7)
----------------

**Slice.** With a skew target of 30 ps the builder keeps 45 to 48 ps back
for skew on purpose ("which takes up the limit of 30 ps. A limit of about
60 ps leaves room"). On the mirrored slice it then built 8 levels and 539
buffers with 318 to 328 ps of latency at the clock stage; with 60 ps it
built 5 levels and 439 buffers with 237 to 248 ps, and 40 ps gave the same
tree. The skew at the registers stays near 12 ps.

**Top.** The top's core tree took the slice clock pins as sinks with their
Liberty insertion. Rebuilt against the slice views of the new budgets, the
same script put the registers at 567 to 600 ps at the clock stage, where
the build before had 499 to 535 ps: the branch to slice 0's pin ran through
six BUFx12 along the band, and every register waited for it. Options of the
builder (a target of 81 ps, no skew on purpose, no tree balancing, larger
clusters or buffer distances) left the registers between 551 and 650 ps.
Built without the slice pins, the register tree comes at 450 to 477 ps. The
slice pins now hang on spines of their own: a root cell beside the tree's
root, one every 110 um along the band and one at the pin. Fed from the port
net instead, the spines slowed the clock port's net for everything (pins at
315 to 331 ps); steps of 60 um added cells and came later; BUFx24 cells
loaded each wire more. Where a far spine comes late, the tree's root buffer
takes the size that waits for it.

That top (``top-signoff-10``) signed off with 2.853 mW of clock power
against release 1.1's 2.796 mW, and 21.022 mW of logic against 20.914 mW.
The sign-off's per-instance power put 0.248 mW in the 21 ``BUFx16f`` spine
cells, while the near slices' pins, 22 to 51 ps early, took two or three
delay cells each. Spines of ``BUFx12`` or ``BUFx8`` throughout
(``top-spine-x12``, ``top-spine-x8``) left the far slices 20 to 40 ps late.
Each spine now takes the weakest cell that still brings its pin in time:
the near four take ``BUFx4``, the far ones ``BUFx6f`` or ``BUFx16f``
(``top-spine-weakest``: 2.785 mW of clock). Built again against the final
slice views, the same script gave a tree of 422 buffers instead of 312 for
the same 5,970 registers, with leaves of 20 to 25 registers instead of 25
to 37, and 2.976 mW of clock power (``top-signoff-11``). The leaves are now
capped at 32 registers (``-sink_clustering_size 32``): 368 tree buffers,
2.754 mW of clock and 20.739 mW of logic. With the cap and no limit on the
span of a leaf cluster of 80 um, the clock came to 2.809 mW
(``top-cluster-32-d80``).

Setup at the top
----------------

``top-signoff-9`` and ``top-signoff-10`` signed off at +37.8 ps, 7.3 ps
below release 1.1. The path was a 32-bit counter of ``u_config``, whose
carry ripples through 29 OR gates (1.08 ns at SS), from
``gen_counter[0].count_value[2]`` to ``count_value[31]``: the tree had
split the counter's clock gate into three copies over three columns, and
the capturing copy came 70 ps earlier than the launching one, 63 ps of
which the common path gave back. ``top-signoff-11`` gave +50.9 ps and the
final ``top-signoff-12`` +50.8 ps, on the same counters; the margin follows
where the placement puts the counter's bits.

Slice input budgets (R8)
------------------------

The first build of release 1.2 (``flat-timing-6``) gave these earliest
arrivals at FF after the slices' mean clock, against release 1.1's budgets:
data 25.8 (20), meta 29.5 (30), offset 45.7 (37), valid 25.6 (39), pass
36.9 (41), reset 46.7 (48) and scan_in 25.4 ps (13). Flat hold at FF passed
there only because the slice's own margin covered the four buses that came
early. The largest move between two of the three builds is 23.4 ps
(``rst_core_n``, release 1.1 to 1.2), so the margin is 24 ps and the budgets
are 1, 5, 21, 1, 12, 22 and 1 ps (specification, Boundary budgets). The
slice's input hold buffers rose from 491 to 1,101 on 554 pins, which the
tables give apart.

The top was laid out three more times after the budgets were set, and the
earliest arrivals moved each time:

=================  ======  ==============  ==============  ==============  ======
Bus                Budget  flat-timing-7   flat-timing-8   flat-timing-9   Move
=================  ======  ==============  ==============  ==============  ======
``hdr_in_data``    1       9.7             2.8             13.0            23.0
``hdr_in_meta``    5       18.6            12.0            8.4             21.1
``hdr_in_offset``  21      29.7            34.6            20.8            24.9
``hdr_in_valid``   1       33.8            32.4            18.3            7.3
``hdr_in_pass``    12      34.2            35.2            23.1            13.8
``rst_core_n``     22      40.5            23.7            27.6            23.0
``scan_in``        1       19.7            23.0            10.7            14.7
=================  ======  ==============  ==============  ==============  ======

The move is the largest change from ``flat-timing-6``, in ps. On the final
layouts ``hdr_in_offset`` arrives 0.2 ps before its budget: the final top
moved it by 24.9 ps, 0.9 ps more than the margin. Flat hold at FF across
both levels passes (+4.5 ps on register paths), because the slice
repairs 5 ps beyond each budget. The budgets were kept: a new margin would
lay out the slice again, and its views would move the top once more. The
moves come from the top's clock tree, whose register window at FF is 34.5
ps wide on the final layout and which each rebuild reshapes; nothing in
the top yet bounds them.

Release run
-----------

A clean checkout of commit ``29bf246`` with an empty build folder built the
slice (``make slice-final``) and then the top (``make top-final``); each
final database and GDS equalled the ones that the recorded runs signed off,
byte for byte (``cmp``). ``make signoff THREADS=8`` (run
``make-signoff-5``) then ran; builds, sign-off and checks took 45 minutes:

========================  ===========================================================
Step                      Result
========================  ===========================================================
``tcpnorm_slice-signoff``  SIGNOFF PASS, 29 checks, record 18 of 18 figures equal
``tcpnorm-signoff``        SIGNOFF PASS, 30 checks, record 20 of 20 figures equal
check-scan-order          both levels pass; every chain keeps its flops and both ends
scan shift                4 slice chains and 37 top chains shift through
xcheck                    every watched output known and qualified after reset
Vt census                 no SLVT master in either netlist or GDS
flat timing               both corners pass on register and port paths
view check                both levels at SS and FF within their limits
pin order                 the bottom edge follows the interface description
release figures           the census of both levels, equal to ``release-figures-2``
bad cases                 each fails for its expected reason
========================  ===========================================================

``make handoff`` then wrote GDS, LEF, Liberty and SPEF of each corner,
netlist, the SDC of each mode, the Vt census and the spare cell lists of
both levels, and the top's pin order (run ``make-handoff-4``).

The run before it, ``make-signoff-4`` on commit ``2ea16a4``, had passed every
step but ``make check-scan-order``, which failed on top chain 32: the path
from its last flop to ``scan_out[32]`` runs through ``rebuffer8092`` (BUF),
``load_slew11572`` (BUF), ``scan_out_buffer_32`` (BUF), ``rebuffer13033``
(INV) and ``load_slew11126`` (BUF), and the check's end trace followed
buffers only. It now follows buffers and inverters, as its scan input trace
does (commit ``4d0a17f``), and fails when the port is moved to another net
in a copy of the ordered database ("ends at scan_out[31]").

Sign-off report excerpt
-----------------------

The check lines of both whole sign-off runs of ``make-signoff-5``, with the
release bars (items passed of items; N/A is not applicable), and their
verdicts as the runs printed them::

    check        tcpnorm_slice   tcpnorm
    rebuilt      N/A             N/A
    frozen       N/A             N/A
    lock         PASS 3/3        PASS 3/3
    design       PASS 14/14      PASS 14/14
    antenna      N/A             N/A
    size         PASS 2/2        PASS 2/2
    structure    PASS 7/7        PASS 7/7
    placement    PASS 4/4        PASS 4/4
    crossings    PASS 2/2        PASS 6/6
    equiv        PASS 6/6        PASS 6/6
    lvs          PASS 7/7        PASS 7/7
    grid         PASS 7/7        PASS 7/7
    routing      PASS 6/6        PASS 6/6
    parasitics   PASS 3/3        PASS 3/3
    electrical   PASS 13/13      PASS 13/13
    slack        PASS 36/36      PASS 42/42
    corners      PASS 11/11      PASS 11/11
    bench        PASS 15/15      PASS 16/16
    macros       PASS 7/7        PASS 7/7
    rtl          PASS 6/6        PASS 6/6
    coverage     PASS 3/3        PASS 3/3
    exceptions   PASS 3/3        PASS 3/3
    constrained  PASS 19/19      PASS 19/19
    clocks       PASS 10/10      PASS 16/16
    sdc          PASS 20/20      PASS 23/23
    power        PASS 3/3        PASS 4/4
    drc          PASS 3/3        PASS 3/3
    gatesim      PASS 24/24      PASS 24/24
    ir           PASS 2/2        PASS 2/2
    mutants      PASS 2/2        PASS 2/2
    levels       N/A             PASS 1/1
    goals        PASS 1/1        PASS 4/4
    faults       N/A             N/A
    record       PASS 18/18      PASS 20/20

    SIGNOFF PASS tcpnorm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tcpnorm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

ECO rehearsal
-------------

``make eco-rehearsal SIGNOFF_FLAGS=--record`` (run ``eco-rehearsal-2``) ran
first in the clean checkout of ``make-signoff-4``. The ECO stage put the
PAWS strike onto the spare cells of the release 1.2 slice, and the variant
slice's sign-off passed 28 checks, ``frozen`` and ``equiv`` among them, but
failed ``electrical``: the spare inverter ``spare_c3_r3_INVx1_02`` drove
``u_state.row_s8[240]/D`` and the ``wdata_in[48]`` pins of both word-3 SRAMs,
about 100 um of wire and 14.0 fF, with a 378.4 ps edge at SS against
320 ps. The stage had given each patch gate the spare nearest to the middle
of its neighbours, whatever the net's length; the variant top's run was
stopped before its end.

The ECO stage now holds each patch net to its driver's reach (0.8 um of
half-perimeter for each fF of the driver's Liberty max_capacitance: 37 um
for an x1 spare, 74 um for BUFx2), moves each gate to the free spare that
shortens its nets most, and puts a spare BUFx2 ahead of the farthest loads
of a net that is still longer (commit ``9c4ec62``; specification, Spare
cells). ``make eco-rehearsal SIGNOFF_FLAGS=--record`` (run
``eco-rehearsal-3``) then ran in the clean checkout of ``make-signoff-5``,
moved on to ``9c4ec62``, in 44 minutes:

==========================  ===================================================
Step                        Result
==========================  ===================================================
bench                       the released RTL fails ``paws_strike`` as it must;
                            every run on the variant's RTL passes
ECO stage                   14 changed endpoints; 36 spare gates (12 INVx1,
                            8 AOI22x1, 6 OR2x2, 4 BUFx2 for reach, 2 AND2x2,
                            one each of AOI21x1, NAND2x1, NOR2x1, OAI21x1) and
                            5 spare flip-flops; longest patch net 57.5 um
                            against a reach of 73.7 um; setup at SS +103.2 ps
                            before and +103.4 ps after, hold at FF +4.6 ps
                            before and after (the stage's own timing)
``tcpnorm_slice_eco``       SIGNOFF PASS, 29 checks, ``frozen`` and ``equiv``
                            among them; setup +109.7 ps, hold +4.5 ps;
                            ``electrical`` 0 pins over (worst edge 208.3 ps
                            at SS, on a released cell); 57.440 mW; longest
                            check 514 s
``tcpnorm_eco``             SIGNOFF PASS, 29 checks; setup +50.8 ps, hold
                            +8.4 ps; 480.26 mW; longest check 1,594 s (drc)
==========================  ===================================================

Of the four spare buffers, two in a row carry the inverter's output from
beside the spare flip-flops to both ``wdata_in[48]`` pins, while the
inverter drives the new flop's input itself; one takes a net of the
released design (``_04846_``) to a patch gate 80 um away; and one carries
a spare flip-flop's output to two OR2x2 gates. Both variant rows of
runs/signoff.csv are renewed by the run's ``--record``.

The CI command (``.ci/run``) passed in a clean checkout on commit
``2ea16a4`` (14 steps, 0 failed, 629 s; run ``ci-dry-run-4``) and again on
commit ``8010d98`` (14 steps, 0 failed, 613 s; run ``ci-dry-run-5``).

Not done or not checked
-----------------------

- ``hdr_in_offset`` arrives 0.2 ps before its budget on the final layouts
  (section R8); the margin of 24 ps did not cover the moves of the top's
  later builds. Flat hold at FF passes.
- The ECO stage's reach is a rule of thumb from one net of one rehearsal;
  the sign-off's ``electrical`` check is what judges a patch's edges.
- The ring clock's tree grew from 6 to 10 levels and from 39 to 59 buffers,
  and its latest insertion at SS from 297.7 to 409.4 ps. The cap of 32
  registers a leaf, which the top's tree step applies to both clocks, is
  not the cause: the top's tree built again from the same placement
  without it (run ``ring-tree-no-cap``) gave the ring 65 buffers and 11
  levels. The tree step's own estimate puts the ring's registers at 413.7
  to 445.7 ps, inside the core tree's 432.4 to 474.9 ps, where release 1.1
  had 320.5 to 341.2 ps against 271.2 to 533.6 ps; whether the builder
  lengthens the ring's tree towards the core's was not traced further.
- The SRAM clock pins' edge (45.3 to 73.0 ps at SS) is reported by ``make
  sram-clock-slew`` and judged by no check.
- The scan hop wire grew by 28% in the slice and 7% at the top, and the
  slice has 737 more LVT cells than release 1.1.
- The top's tree builder gave 312 or 422 buffers on two near placements with
  its own clustering; the cap of 32 registers a leaf was tried on one
  placement only.
