Slice sign-off on the routed layout
===================================

The routed slice that ``make slice-final`` builds (``final.def`` and
``final.gds`` in ``build/tcpnorm_slice/``) went through two whole sign-off
runs of ``signoff/tcpnorm_slice.toml``, of 20 and 31 minutes on 8 jobs.

Cause
-----

The first run failed on two checks. ``structure`` found 31 inputs that the
netlist never reads, all metadata bits: the slice reads the context index
(bits 7 to 0), the direction (11) and the two offsets (23 to 16 and 39 to
24), and nothing else. ``record`` had no row to compare with::

    FAIL  structure    5 of 6 items passed, 53 s
            fail unread_input: 31 unread inputs not listed under [[allow]] what = "unread_input": hdr_in_meta[10], hdr_in_meta[12], hdr_in_meta[13], hdr_in_meta[14], hdr_in_meta[15] and 26 more
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tcpnorm_slice: run once with --record, and commit it
    SIGNOFF FAIL tcpnorm_slice (not signed off): 26 passed; failed: structure, record; ...

Fix
---

The 31 bits are listed under ``[[allow]]`` with their reason (bits 10 to 8
are the slice number, which the top decodes, and the interface marks bits
15 to 12 and 63 to 40 as ignored). The second run was made with
``--record``, which wrote ``runs/signoff.csv``::

    PASS  structure    7 of 7 items passed, 101 s
    PASS  slack        36 of 36 items passed, 776 s
    PASS  clocks       10 of 10 items passed, 1831 s
    PASS  drc          3 of 3 items passed, 1416 s
    PASS  lvs          7 of 7 items passed, 324 s
    PASS  ir           2 of 2 items passed, 1480 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tcpnorm_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures of the passing run:

==============================  ==========================================
Figure                          Value
==============================  ==========================================
setup WNS, func                 +103.0 ps (SS), +414.8 ps (TT), +516.6 ps (FF)
hold WNS, func                  +30.7 ps (SS), +17.5 ps (TT), +6.4 ps (FF)
clock latency, skew             235 ps at SS, 27 ps
port skew to the mean           17.2 ps at SS (at most 58.8)
clock slew at TT                31.3 ps (at most 60)
power, test=workload at TT      57.5 mW, 53.6 of it the SRAMs' 2 mW each
IR drop                         0.33 % (VDD), 0.37 % (VSS), at most 0.8
cells, core                     5,028 um2 of cells, core 7,536 um2
wire                            195,672 um, M2 to M6
DRC, router markers             0 and 0 (16,930 markers of rules that
                                stock blocks break too, not judged)
==============================  ==========================================

Not checked
-----------

The IR drop feeds the supplies over all 18 M6 pin shapes of each net, while
the top will reach them only where its M7 straps cross. The SRAM paths are
timed from its typical view with a 10% derate. The DRC deck ran on 36 of the
die's 140 windows. The ``[power]`` table that names the workload run was
added after the second run and checked with ``--only power,ir``. The Liberty
views and the abstract were not held against flat timing at the top.
