Top sign-off on the routed layout
=================================

The routed top that ``make top-final`` builds (``final.def`` and
``final.gds`` in ``build/tcpnorm/``), with the slices' views and GDS from the
slice run ``slice-signoff-3``, went through the whole sign-off of
``signoff/tcpnorm.toml`` in both modes, on 8 jobs, with ``--record``
(run ``top-signoff-4``, about 32 minutes, 26 of them the DRC deck). The verdict
lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    7 of 7 items passed, 29 s
    PASS  bench        16 of 16 items passed, 29 s
    PASS  equiv        6 of 6 items passed, 51 s
    PASS  crossings    6 of 6 items passed, 57 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 67 s
    PASS  placement    4 of 4 items passed, 113 s
    PASS  rtl          6 of 6 items passed, 181 s
    PASS  parasitics   3 of 3 items passed, 213 s
    PASS  electrical   13 of 13 items passed, 214 s
    PASS  slack        42 of 42 items passed, 218 s
    PASS  corners      11 of 11 items passed, 218 s
    PASS  grid         7 of 7 items passed, 243 s
    PASS  macros       7 of 7 items passed, 260 s
    PASS  power        4 of 4 items passed, 310 s
    PASS  gatesim      24 of 24 items passed, 331 s
    PASS  lvs          7 of 7 items passed, 380 s
    PASS  clocks       16 of 16 items passed, 450 s
    PASS  constrained  19 of 19 items passed, 450 s
    PASS  exceptions   3 of 3 items passed, 450 s
    PASS  sdc          23 of 23 items passed, 451 s
    PASS  routing      6 of 6 items passed, 538 s
    PASS  ir           2 of 2 items passed, 557 s
    PASS  mutants      2 of 2 items passed, 1097 s
    PASS  drc          3 of 3 items passed, 1571 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tcpnorm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures of the run:

==============================  ==========================================
Figure                          Value
==============================  ==========================================
setup WNS                       +56.0 ps func (SS), +135.3 ps shift (SS)
hold WNS                        +12.3 ps (FF), both modes
clock latency, skew, port skew  601 ps at SS, 46 ps, 11.8 ps
power at TT, bench workload     481.7 mW, 460.2 of it the eight slices
IR drop                         1.73% (VDD), 1.85% (VSS), at most 2.2
wire                            1,216,876 um, M2 to M7
DRC, router markers             0 and 0 (801,764 markers of rules that
                                stock blocks break too, not judged)
coverage, mutants               lines 100%, branches 99.4%; 96.7% and 100%
==============================  ==========================================

The own checks on the final netlists and the run's parasitics
(``make scan-shift xcheck vt-census flat-timing CHECK_STAGE=final``)::

    PASS scan shift tcpnorm_slice: 4 chains shift through
    PASS scan shift tcpnorm: 37 chains shift through
    PASS xcheck tcpnorm_slice: every watched output known and qualified after reset
    PASS xcheck tcpnorm: every watched output known and qualified after reset
    PASS vt census: no SLVT master in 4 file(s)
    flat timing: clk_core latency spread  58.6 ps over 73130 register clock pins (limit 60 ps)
    PASS flat timing SS: setup and hold met and skew within 60 ps
    PASS flat timing FF: setup and hold met

Flat timing read setup +55.5 ps at SS and hold +6.4 ps at FF across both
levels, against +56.0 and +12.3 ps at the top with the slices' timing
views. The hold through the slices is 5.9 ps worse flat than through their
views.

Not checked
-----------

The slices' insides are timed at this level through their Liberty views, and
only the flat check times them together with the top. The DRC deck ran on
297 of the die's 1,482 windows. The survivor among the mutants holds a clock
gate's latched enable at 1, which no port can observe.
