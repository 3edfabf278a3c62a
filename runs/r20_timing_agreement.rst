r20: the flow's routed timing against sign-off's
=================================================

The layout flow read r18's port paths 0.04 to 0.08 ns better than sign-off,
so the ECO stage's setup target of 0.15 ns was a cushion rather than a
margin. r20 compares the two on r18's final database, endpoint by endpoint,
without rebuilding the layout. The flow's side is the ECO stage's set-up:
both corners in one session, ``constraints/func.sdc`` read before the
extraction, ``scan_en`` left free, propagated clocks, and the routed
extraction read back as SPEF under the 1.12 and 0.88 capacitance scales.
Sign-off's side is its own timing facts from the r18 run (``sta.tsv`` of the
functional mode at the slow and fast corners).

Causes
------

We took the differences apart one item at a time, each time loading the
same database and changing one thing in the flow's session.

Extraction is the cause of the setup gap. The routed database carries via
resistances of 2 ohms (Via1 to Via4), 0.4 ohms (TopVia1) and 0.22 ohms
(TopVia2), a tenth of the technology LEF's 20, 4 and 2.2 ohms. The estimate
settings (``setRC.tcl``) give these values in kilohms, and they end up in the
database's technology. Sign-off reads the layout from DEF with the LEF and
sets the LEF's values again before it extracts. With sign-off's own SPEF
files read into the flow's session, the setup differences fell from 84 ps to
2 ps on port paths and from 62 ps to 7 ps on internal ones. Setting the LEF's
via resistances in the flow's session alone did not close the gap: the
place-and-route tool's own extraction then read every path 70 to 120 ps
worse than sign-off, because it finds 3% more total capacitance than OpenRCX
on the same wires and counts 46% of it as coupling against OpenRCX's 31%.
Resistance then agreed to 0.5% net by net.

Corner scaling, the rules file, derates, driving cells and loads, propagated
clocks and the SRAM Liberty files were the same on both sides. The rules
file of the platform and the kit's copy are byte for byte the same, and the
SPEF files of both sides carry the same ``*C_UNIT`` scales.

The reference pin of the port budgets differs but costs little. The flow
reads the constraints before any parasitics and with both corners loaded,
and picks ``g_stage[0].beat[119]`` for the core clock, where sign-off picks
``g_stage[4].beat[110]`` at the slow corner and ``active_bank[37]`` at the
fast one. With sign-off's parasitics, input port paths then agree within
2.3 ps at both corners, because all these registers sit within a few
picoseconds of the mean. Reading the constraints after the parasitics, or
one corner per session, changed no input path by more than 1 ps.

The rest is the timers' handling of an output delay with a reference pin.
The flow's timer takes the early clock arrival at the reference pin for a
setup check and the late one for hold, with a clock reconvergence credit.
Sign-off's takes the late arrival for setup and the early one for hold, with
no credit. For ``md_resp_data[212]`` at the slow corner the flow has::

   9.7334 ^ u_xbar.g_response[2].u_response.g_stage[3].beat[22]$_DFF_PP0_/CLK
   0.1092   9.6126   clock reconvergence pessimism
   0.2495   slack (MET)

where sign-off has 0.3754, which is the 0.2332 ns between the late and early
arrivals at that pin less the 0.1092 ns credit. Output ports therefore read
125 to 153 ps worse in the flow at the slow corner and 53 to 65 ps worse for
hold at the fast one. The flow errs on the safe side there, but the
comparison fails on them.

Fix
---

``extract_corners`` in ``flow/corners.tcl`` now writes the layout as DEF and
extracts it in OpenROAD with OpenRCX, the kit's rules and the LEF's via
resistances, as sign-off does, and reads the result back under both scales.
The ECO stage calls it as before. On r18's database one call takes about
40 seconds with three threads, and its log ends with the same line as
sign-off's extraction::

   [INFO RCX-0045] Extract 93900 nets, 682518 rsegs, 682518 caps, 1099203 ccs

The extraction now lives in ``flow/extract.tcl``, which the hand-off views
use too.

Results
-------

``make timing-compare`` runs ``scripts/compare_timing.tcl`` on a routed
database. It takes the 20 worst port paths (starting or ending at a port) and
the 20 worst internal paths of each side, for setup at the slow corner and
hold at the fast one, and fails if an endpoint is missing on either side or
if a compared endpoint is more than 10 ps from sign-off. Before is the
unfixed corner setup of commit ab15270, as run by ``make timing-compare-bad``.
Both runs used ``COMPARE_DB`` set to a copy of r18's ``build/backend/final.odb``
and ``SIGNOFF_DIR`` set to r18's ``build/signoff/mvm``. The differences are
the flow's slack less sign-off's.

================================ ============ ============ ============ ============
Paths compared                   Worst before Mean before  Worst after  Mean after
================================ ============ ============ ============ ============
Setup, slow corner, port         126.3 ps     +35.8 ps     2.3 ps       -1.2 ps
Setup, slow corner, internal     176.6 ps     -32.2 ps     6.5 ps       +0.5 ps
Hold, fast corner, port          84.8 ps      -12.8 ps     65.1 ps      -31.6 ps
Hold, fast corner, internal      111.1 ps     +36.7 ps     0.7 ps       +0.2 ps
================================ ============ ============ ============ ============

No endpoint was missing on either side (43,690 setup and 42,044 hold
endpoints). The flow's worst setup at the slow corner is now +0.037 ns,
against sign-off's +0.038 ns, and its worst hold at the fast corner
+0.082 ns, as in sign-off. Before, the flow read +0.072 ns and +0.136 ns.

The run after this first fix still failed, with 19 endpoints over the limit,
all of them output ports in the hold comparison: three ``axr_araddr`` bits
53 ps apart among sign-off's 20 worst, and six ``axw_awaddr`` bits (53 ps)
and ten ``cs_resp_data`` and ``fs_resp_data`` bits (65 ps) among the flow's
own 20 worst. That is the reference-pin handling above.

Port budgets
------------

Two more changes in ``flow/corners.tcl`` close the port paths. The port
delays are recorded as the SDC sets them, and once the parasitics are read
each delay that has a reference pin is set again against its clock alone,
moved by that register's arrival: the late one at the slow corner for
``-max`` and the early one at the fast corner for ``-min``. That took the
output comparison on r18's database to within 1 ps.

On the spare-cell layout of run r26 the port paths were then 15.2 ps apart
for setup and 11.7 ps for hold, all on one side. The flow had picked its
reference register when it read the SDC, before any parasitics, and on the
extracted wires that register came about 15 ps before the mean. The flow
now picks the registers after the parasitics are read, as sign-off picks
them: an output counts from the slow corner's register for ``-max`` and the
fast corner's for ``-min``, and an input keeps a ``-reference_pin``, the
register nearest the mean at both corners. Setting the inputs as numbers too
was tried first (run r27). One number serves both corners, so input hold at
the slow corner counted from the fast corner's arrival, read -1.14 ns, and
the ECO ended at -0.037 ns; that run was stopped.

================================ ============== ============== ==============
Paths compared (worst)           r18, outputs   r26, register  r26, registers
                                 fixed          at SDC read    after SPEF
================================ ============== ============== ==============
Setup, slow corner, port         2.3 ps         15.2 ps        2.0 ps
Setup, slow corner, internal     6.5 ps         1.5 ps         1.5 ps
Hold, fast corner, port          0.9 ps         11.7 ps        2.6 ps
Hold, fast corner, internal      0.7 ps         0.2 ps         0.2 ps
================================ ============== ============== ==============

Each column is one ``make timing-compare`` with ``COMPARE_DB`` and
``SIGNOFF_DIR`` set to that run's final database and sign-off folder. The
outputs still read easier than in sign-off for setup at the fast corner and
hold at the slow one, which the comparison does not cover and where
sign-off has over 0.3 ns to spare.

On the release layout, run r28's database with its own sign-off folder,
the comparison passed with every compared endpoint within 3.1 ps (setup at
the slow corner: port paths 3.1 ps, internal 1.8 ps; hold at the fast
corner: port paths 2.3 ps, internal 0.2 ps), and ``make timing-compare-bad``
failed there by up to 227 ps, as it must::

   timing comparison: PASS, every compared endpoint within 10.0 ps of sign-off
   timing comparison: FAIL, 95 endpoints missing or more than 10.0 ps apart

The ECO stage's setup target is 0.05 ns. Release 1.0 ended at +0.038 ns,
and 0.05 ns keeps that margin above the 10 ps limit of the comparison.

Not compared
------------

The shift and memory BIST modes, the typical corner, hold at the slow corner
and setup at the fast one were not compared, nor paths beyond the 20 worst of
each kind. The estimates of the placement, clock tree and routing stages are
unchanged and still use the database's via resistances.
