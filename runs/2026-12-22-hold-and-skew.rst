Hold buffers and clock skew across the levels
=============================================

Both levels passed sign-off with 5,481 hold buffers in the slice and 7,310
at the top, about 51,000 in the block, and with the core clock spread over
58.6 ps of the 60 ps that the plan allows across both levels
(``slice-signoff-3``, ``top-signoff-4``, ``make-signoff-1``).

Census
------

``make hold-census`` classes each hold buffer of a final database by the
path of least hold slack through it at the fast corner, with the scan
enable free as the repair had it.

=====================  =================  =================  ===============  ===============
Class                  Slice, before      Top, before        Slice, after     Top, after
=====================  =================  =================  ===============  ===============
slice inputs           1,591 on 580 ends  0                  1,131 on 579     0
SRAM inputs            869 on 297         0                  823 on 281       0
top inputs             0                  882 on 367         0                415 on 252
slice outputs          0                  3,967 on 1,203     0                0
register to register   259 on 259         83 on 82           0                7 on 5
scan shift (SI pins)   2,751 on 2,730     2,374 on 1,039     857 on 849       773 on 663
other                  0                  4                  0                0
=====================  =================  =================  ===============  ===============

The slice inputs were one cause, as expected, but not the largest. Three
others stood behind the rest:

- At global route the estimates priced clock wires without the extraction
  rules. On the signed-off top they put a band register's clock at 436 ps
  at the fast corner where extraction gave 360 ps, and the slice clock pins
  29 ps late. Hold at the slice outputs looked 45 ps worse than it was, and
  ``u_return.gather_data[1457]`` got six hold buffers on a path that met
  hold by 40 ps without them (119.8 ps with them, extracted).
- The router's hold repair pads ends that meet the margin narrowly as well.
  At the top's global route it took ``gather_data`` ends from 25 to 30 ps of
  slack to 64 ps, inside a margin of 15 ps.
- The scan hops: a shift path has about 30 ps of hold slack at zero skew at
  the fast corner, and the repair's padding reached every hop near that.

Fixes
-----

Global route now reads the extraction rules, and its estimates then put the
same register within 5 ps of extraction. Every hold repair goes through one
procedure with the hold options hook, which pads only the ends that miss the
margin. The ECO and final stages read the constraints again on the
extracted wires, as sign-off does, because the port budgets take their
reference register from the clock arrivals at the time they are read.
Without that the ECO saw no miss where the final stage reported -3.3 ps.

At the routed top the earliest arrival at a slice input came 27.4 ps after
that slice's mean register clock at the fast corner (``scan_in[0]`` of slice
6, 28.6 ps on ``hdr_in_data``, run ``flat-boundary-1``). The slice's inputs
now change at the earliest 10 ps after its mean clock. The derivation is in
the specification and plan, section Boundary budgets.

The fewer hold buffers moved the drivers of the SRAM inputs, and detailed
routing left 24 to 30 markers at the pins of one SRAM. The route stage now
routes the SRAM pin nets first and routes the nets of any markers again,
twice at most (30 markers, then 21, then none, run ``slice-route-5``).

Skew
----

Each slice clock pin had whole buffers of about 30 ps aimed at the top's
latest register. The tree stage now tries every size from BUFx2 to BUFx12
at each pin and keeps the one that puts the slice's registers nearest the
middle of the top's, and the ECO stage tries the sizes again on the
extracted wires, with the pin without a cell as a further choice. Both
compare with derates off, as the flat check does. With derates on, the
top's longer tree gained 9 ps on the slices. In the first try the pins of
slices 5 and 6 kept a BUFx2 that overshot by 10 ps at the tree stage and
20 ps after routing, which the ECO step now corrects.

=========================================  =============  =============
Late clock arrivals at SS (flat timing)    Before         After
=========================================  =============  =============
top registers                              587 to 629     557.3 to 601.2
slice registers, all eight                 591 to 643     558.0 to 599.7
spread of the flip-flops                   58.6 ps        44.0 ps
=========================================  =============  =============

These figures are from the final stage's parasitics of each level
(``top-route-5``). On the sign-off runs' own extraction the spread is
42.3 ps (``flat-timing-4``).

The spread is now the width of the top's own registers. No balance of the
slices can bring it lower.

Before and after
----------------

Figures of the whole sign-off runs (before: ``slice-signoff-3``,
``top-signoff-4``; after: ``slice-signoff-4``, ``top-signoff-5``) and of flat
timing on their netlists (before: ``make-signoff-1``; after:
``flat-timing-4``). Cells are standard cells at the final stage without taps
and fill (``make cell-counts``); the block counts eight slices and the top.

===============================  ===============  ===============
Figure                           Before           After
===============================  ===============  ===============
hold buffers, slice              5,481            2,819
hold buffers, top                7,310            1,195
hold buffers, block              51,158           23,747
cells, slice                     32,492           29,829
cells, top                       33,126           26,856
cells, block                     293,062          265,488
cell area, slice                 5,028.2 um2      4,828.6 um2
cell area, top                   4,579.2 um2      4,039.3 um2
power, slice (TT)                57.5 mW          57.5 mW
power, block (TT)                481.7 mW         480.7 mW
hold WNS, slice (FF)             +6.4 ps          +0.6 ps
hold WNS, top (FF)               +12.3 ps         +5.2 ps
hold WNS, flat (FF)              +6.4 ps          +0.6 ps
setup WNS, slice (SS)            +103.0 ps        +74.1 ps
setup WNS, top (SS)              +56.0 ps         +38.0 ps
setup WNS, flat (SS)             +55.5 ps         +37.9 ps
clk_core spread, flat (SS)       58.6 ps          42.3 ps
===============================  ===============  ===============

The slice's worst hold path at sign-off, and in flat timing, is an SRAM
write data input (``wdata_in[7]`` of ``g_bank[1].g_word[3]``, +0.6 ps),
whose view is typical only and derated 10%. The top's worst setup path is a
32-bit event counter of ``u_config`` (``count_value[2]`` to
``count_value[31]`` of ``gen_counter[3]``), inside the top. The flat hold figure now covers register-to-register paths
only: with the port paths in, the top's input ports read -4.0 ps, because
the mean clock arrival that their budgets count from takes every register of
the flat design, the slices' too, and the top's own sign-off times them
against its own registers.

Not checked
-----------

The scan hops keep 857 hold buffers in the slice and 773 at the top. A
chain order that follows the clock tree's leaves was not tried. The slice's
hold margin at sign-off (+0.6 ps) is thinner than before, and the flat
check at FF is the only place where it meets the top's paths.
