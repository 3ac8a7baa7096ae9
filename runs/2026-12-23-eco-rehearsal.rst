Metal-only ECO rehearsal on the slice
=====================================

The rehearsal puts a change of function into the routed release 1.1 slice
on its spare cells, without touching the base layers. The change is the
PAWS strike of the specification and plan (section Rehearsal variant: PAWS
strike): a per-context STRIKE bit in the spare field of the state row, set
by a PAWS failure and cleared by an accepted segment or a SYN, and MALFORMED
in place of PAWS for a failure on a struck context. Its RTL, model and bench
changes are the patches of ``tests/cases/eco_rehearsal``, and ``make
eco-rehearsal`` applies them to a copy of the sources.

Bench
-----

``tests/cases/eco_rehearsal/bench.sh`` runs the patched bench twice. On the
released RTL the new test fails as it must::

    rehearsal bench: released RTL fails paws_strike as it must (1384 errors), first:
      [445.704 ns] ERROR header mismatch: sampled on edge 364, context 205 dir 0 flags 10 count 4: expected MALFORMED, got PAWS;

and on the variant's RTL every run passes (``17 passed, 0 failed``). The
sign-off takes at most twelve bench runs, so in the variant's design
description the strike test runs inside ``+test=paws_window``, ahead of the
window test. Six wrong readings of the specification were put into the
model in turn, and the strike test caught each of them against the
variant's RTL.

The first RTL of the change computed the MALFORMED verdict in s6, behind
the PAWS compare. On the spare cells that path missed setup by 62.5 ps at
the flow's final stage, because the verdict register had 3 ps of slack
before any spare gate was added. The change now registers the stored
strike in s7 and applies it to the verdict on its way to s8, with the same
function at the ports.

The ECO stage
-------------

The stage (``flow/common/metal_eco.tcl``, ``flow/common/eco_patch.py``)
read the routed slice and the synthesis of the changed RTL, and found:

* 14 changed endpoints: the D and clock pins of five new registers
  (``read_row_s6[240]``, ``row_s7[240]``, ``row_s8[240]``,
  ``row_s9[240]``, ``strike_s7``), the next state of ``write_s7`` and
  ``verdict_s8[1]``, and bit 48 of the write data of both word-3 SRAMs;
* the four ``check_s7`` registers of the changed netlist to be the routed
  ``verdict_s7`` ones, by next state and clock;
* 10 gates of the changed netlist that form the patch.

It mapped them onto 32 spare gates and five spare flip-flops:

=====================  =====
Spare cell             Used
=====================  =====
``INVx1``              13
``AOI22x1``            8
``OR2x2``              5
``OAI21x1``            2
``AND2x2``             1
``AOI21x1``            1
``NAND2x1``            1
``NOR2x1``             1
``SDFHx1``             5
=====================  =====

The spare flip-flops took the names of the registers that they became, and
their clock pins went onto the nearest leaf nets of the clock gates that
the changed netlist gives them. 79 nets were taken off and routed again;
the sign-off counts 91 rerouted nets, with the neighbours that the router
moved. The first ECO netlist failed the sign-off's equivalence check on
``row_s7[240]`` and ``write_s7``: random patterns never made TS.Recent
equal TSval, so a net without the PAWS compare's inequality passed for
``paws_fail``. One pattern in eight now gives every source the same value,
and the patch proves equal to the changed synthesis.

Masks
-----

The sign-off's ``[frozen]`` check against the released slice, with every
layer listed (a one-off configuration):

=======  =======  =======  =======  =======  =======  ==========
M1       M2       M3       M4       M5       M6       V6 to M9
=======  =======  =======  =======  =======  =======  ==========
78       83       81       66       53       37       0
=======  =======  =======  =======  =======  =======  ==========

Vias V1 to V5 changed at 78, 80, 62, 50 and 37 places. So the change
touches the eleven masks of the slice's own layers, M1 to M6 and V1 to V5,
and no cell, fill or tap: base layers, pins, pin order and outline pass
with 0 changes. A rerouted net keeps none of its old wires, so every net
that the patch taps moves on its own layers, and the STRIKE bit's SRAM nets
leave the macro row on M5 and M6. The variant's configuration holds V6 to
M9. The top keeps every mask of its own layers, since the variant top reads
the released top's DEF itself.

Slack
-----

==================================  ===========  ==========
Figure                              Released     Variant
==================================  ===========  ==========
flow, final stage, setup SS         +52.4 ps     +52.4 ps
flow, final stage, hold FF          +5.1 ps      +5.1 ps
sign-off, setup SS                  +59.9 ps     +59.9 ps
sign-off, hold FF                   +3.5 ps      +3.5 ps
sign-off, power (TT, workload)      57.465 mW    57.467 mW
==================================  ===========  ==========

Sign-off
--------

The variant slice (``tcpnorm_slice_eco-signoff-1``) ends with SIGNOFF PASS,
29 checks, ``frozen`` and ``equiv`` among them. The sign-off counts the five
renamed spare flip-flops as five cells removed and five added
(``cells_added=5 cells_removed=5 cells_resized=0 cells_moved=0``), while
``base_layers`` finds the same cells in the same places. The variant top
(``tcpnorm_eco-signoff-1``), the released top's DEF with the variant
slice's GDS and views, ends with SIGNOFF PASS. It has no ``[frozen]``
table: with the released DEF as both start and final layout, the check
stopped with ``frozen.start is the final layout itself``, and a copy of the
DEF stopped the same way.

On the clean checkout of commit ``5f3dbaf`` that ran release 1.1's ``make
signoff``, ``make eco-rehearsal`` (run ``eco-rehearsal-1``) ended with exit
status 0 after 49 minutes. It ran the bench script, built the variant, whose
netlist, DEF, GDS and views came out equal to those of the recorded runs,
and repeated both sign-off runs with every figure equal to its record:

=====================  ============  ======  ========
Run                    Verdict       Checks  Time
=====================  ============  ======  ========
``tcpnorm_slice_eco``  SIGNOFF PASS  30      516 s
``tcpnorm_eco``        SIGNOFF PASS  30      1,756 s
=====================  ============  ======  ========

Not tried: a change that reads no SRAM pin, which could leave M5 and M6 of
the slice as released.
