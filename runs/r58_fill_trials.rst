r58: fill trials on release 2.0's routed database
==================================================

Run r58 is a series of fill stage trials on run r53's finished database
(``build/backend/final.odb`` of r53, release 2.0's routing), each a run of
``flow/fill.tcl`` with ``FILL_FROM`` set to it, at four or three threads.
The stage times each filled layout itself: it extracts a copy with every
fill shape as a VSS supply wire for late analysis and the plain layout for
early analysis, at the slow corner in the functional mode. With the plain
extraction on both sides this timing gives +0.0581 ns, where r53's sign-off
gave +0.0590 ns, and on the layout of trial F the own fill-aware check
(``make check-fill-timing``, one corner and mode a session) read +0.0373 ns
where the stage read +0.0376 ns.

The trials decided three things.

Fill over and under a wire counts most. With fill kept 2 um from the worst
paths' nets on their own layer only, the worst path still lost 107 ps
(trial B), and with the layers next to it cleared too, 49 ps (trial C).
What remained was the launch clock: the trunk buffers' loads grew by 5 to
20 fF, from fill on the layers above and below the trunks (trial D).

The fill command cannot reach the kit's minimum on Metal2 and Metal3. Its
best shape lists gave 34.84% and 32.73% before any corridor, so Metal2 to
Metal5 are packed in bands by ``scripts/fill_pack.py`` from trial F on.

Timing and Metal3 trade against each other. The worst path left, from
``u_xbar.u_cs_request.count[0]`` into ``u_xbar.u_md_request.front[91]``,
has a weakly driven net of 81 fF (``sg13g2_a22oi_1``, 1.07 ns slew) and a
launch clock through five trunk levels. Fill several um away still adds
about 1 fF to that net (8 to 10 ps) and 2 to 4 fF to each trunk level
(1 to 3 ps each). Corridors wide enough to keep +0.050 ns took Metal3 under
the kit's 35%.

Trials
------

Corridors are given as distance on the wire's own layer, distance on the
layers next to it, and how many layers each side. Tier 1 holds the nets of
slow setup paths under 0.15 ns (0.10 or 0.12 in trials L and M), tier 2
those still under 0.08 ns (0.10 in M) from the second round on. The density
columns add the fill to the drawn metal (Metal2 15.58%, Metal3 22.97%,
Metal4 18.04%, Metal5 19.95%), as ``fill.log`` gives it.

===== ====================== ======================== ========== ====== ====== ====== ======
Trial Clock trunks           Worst paths              Setup ns   Metal2 Metal3 Metal4 Metal5
===== ====================== ======================== ========== ====== ====== ====== ======
A     2 um, own layer        none                     -0.1419    33.7   32.1   40.4   38.1
B     2 um, own layer        2 um, own layer          -0.0493    33.4   32.0   40.1   37.8
C     2 um, own layer        2 um, 2 um, 1            +0.0094    33.2   31.9   38.3   37.4
D     2 um, 2 um, 1          2 um, 2 um, 1            +0.0442    33.2   31.0   35.0   36.2
E     as D, as obstacles     as D, as obstacles       +0.0376    33.6   31.5   38.0   37.5
F     3 um, 3 um, 1          3 um, 3 um, 1            +0.0309    38.9   35.5   41.4   40.8
G     3 um, 3 um, 2          3 um, all layers         +0.0387    35.8   33.8   41.0   40.7
H     5 um, 5 um, 2          6 um, all layers         +0.0536    33.2   32.1   36.6   38.5
I     4 um, 4 um, 1          6 um, all layers         +0.0515    35.8   34.0   38.2   39.3
J     4 um, 4 um, 1          tier 1 3 um, 3 um, 1;    +0.0501    38.0   34.9   39.5   40.0
                             tier 2 6 um, all layers
K     3 um, 3 um, 1          as J                     +0.0495    38.3   35.3   41.1   40.7
L     4 um, 4 um, 1          as J, tier 1 at 0.10 ns  +0.0500    38.1   34.9   39.7   40.0
M     4 um, 4 um, 1          as J, tiers at 0.12 and  +0.0503    37.9   34.9   39.5   40.0
                             0.10 ns
N     4 um, 2 um, 1          tier 1 3 um, 1.5 um, 1;  +0.0479    38.1   35.6   41.9   40.8
                             tier 2 6 um, all layers
===== ====================== ======================== ========== ====== ====== ====== ======

Trials A to E place every layer with the fill command and delete the
corridors after insertion (E stands them as temporary supply wires while it
fills). From F on, Metal2 to Metal5 are packed. Trial N is the committed
setting (commit c67e4b1), and the one whose Metal3 stays over 35%. Its
Metal1 is 44.2% and TopMetal1 35.6%.

What stays open
---------------

Trial N misses the fill-aware setup margin by 2 ps (+0.0479 ns against
+0.050 ns), and trials H, I, J, L and M, which meet it, put Metal3 under
the kit's 35%. The miss stands in ``signoff/pending`` (``fill_aware_setup``). A fix at
its cause would reroute the 81 fF net of the worst path or give it a
stronger driver, which is a change of the routed design and not of the
fill. No trial cleared more than two layers each side of a trunk.
