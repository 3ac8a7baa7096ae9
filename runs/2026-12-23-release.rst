Release 1.0: make signoff and make handoff from a clean checkout
=================================================================

A clean checkout of commit ``c497952``, with an empty build folder, ran
``make signoff THREADS=8`` (run ``make-signoff-2``). It rebuilt both levels
from the RTL to GDS, ran both whole sign-off runs with the release bars,
then every own check and every bad case. It ended with exit status 0 after
2,515 s (41.9 minutes).

========================  ===========================================================
Step                      Result
========================  ===========================================================
``tcpnorm_slice-signoff``  SIGNOFF PASS, 29 checks, record 18 of 18 figures equal
``tcpnorm-signoff``        SIGNOFF PASS, 30 checks, record 20 of 20 figures equal
scan shift                4 slice chains and 37 top chains shift through
xcheck                    every watched output known and qualified after reset
Vt census                 no SLVT master in either netlist or GDS
flat timing               SS: setup +37.9 ps, hold +20.4 ps, spread 42.3 ps; FF: hold +0.6 ps
view check                both levels at SS and FF within their limits
pin order                 the bottom edge follows the interface description
bad cases                 each of the seven fails for its expected reason
========================  ===========================================================

The release runs compare every figure with runs/signoff.csv, which holds
the figures of ``slice-signoff-4`` and ``top-signoff-5``, so the clean build
repeated those layouts. The cell counts and the hold census equal those of
the run record 2026-12-22-hold-and-skew.

The same checkout, moved to commit ``c101127`` (scripts and documents only),
then ran ``make handoff THREADS=8`` (run ``make-handoff-1``), which ended
with exit status 0 after 63 s. It wrote, for each level, the GDS, LEF,
Liberty and SPEF of SS, TT and FF, the final netlist, the constraints of
``func`` and ``shift`` and the Vt census, and for the top the pin order.

==============  ========  =========  =========  ======  =============
Level           Source    RVT        LVT        SLVT    Macros
==============  ========  =========  =========  ======  =============
tcpnorm_slice   netlist   121,005    4,968      0       8 SRAMs
tcpnorm_slice   GDS       121,977    4,968      0       8 SRAMs
tcpnorm         netlist   684,960    44,062     0       8 slices
tcpnorm         GDS       687,088    44,062     0       8 slices
==============  ========  =========  =========  ======  =============

The instance counts include taps and fill (the netlist leaves out the
taps). By area the slice is 7,260.0 um2 RVT and 275.8 um2 LVT in its GDS,
and the top 22,932.9 um2 RVT and 1,473.2 um2 LVT.

The view check's bad case was meant to be a view written from constraints
that keep ``set_driving_cell``. Such a slow view of the slice came out byte
for byte equal to the flow's own: the timing model writer of the router
ignores the driving cell. ``view-check-bad`` therefore reads a view written
with ideal clocks, as before a clock tree, and fails on 23 buses (setup off
by 228 ps). The abstracts of both levels were compared with their routed
DEFs: pin names, directions, layers and shapes agree, and the obstructions
cover the whole die on every layer that the DEF uses.

Not checked: the per-mode constraints of the hand-off were read back by the
timer as they were written, but not used to time the chip's view of a
copy.
