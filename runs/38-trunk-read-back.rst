Clock trunk resistance of a database read from DEF
==================================================

Release 2.1 is a metal-only ECO whose final database is read back from the
spliced DEF (``read_lef`` and ``read_def`` in a fresh session). The project's
checks of release 2.1, and the control of release 2.0 read back the same way
(``make throttle-def-control``), timed that database. Run 36 recorded that it
extracts about 23% more resistance on the clock trunk than release 2.0's own
database. This run finds the cause and corrects the checks. No release's
final DEF or GDS changes.

Cause
-----

The resistance that the router's extraction gives a wire or a via is taken
from the layer's resistance in the database. The flow's databases carry the
values that ``set_layer_rc`` stores in every stage: the platform's M1 and cut
values, the set-up's ``layer_rc.tcl`` for M2 to M7, and the floorplan checks'
M8 and M9. A DEF carries no resistance, and the kit's technology LEF gives
none, so a read-back database has zero on every layer. The extraction then
guesses the resistance from the shapes and says so::

  [WARNING LPN-0085] The LEF gives no resistance for M1 M2 V1 M3 V2 M4 V3 M5 V4
  M6 V5 M7 V6 M8 V7 M9 V8 Pad V9. It is guessed from their sizes.

The flow's own database logs the same warning for Pad and V9 alone.

The geometry is not the cause. Release 2.0's flow database and its read-back
hold the same rule, shapes, widths and vias on every trunk net (probe of both
databases, no difference but the file name). The non-default rule
``CTS_NDR_0`` is in the DEF (``NONDEFAULTRULES`` and the net's ``+
NONDEFAULTRULE``) and in both databases. Its widths equal the default widths
(M6 and M7 at 32 nm) and it doubles the spacing, so it cannot change the
resistance. Capacitance is the same in both extractions (66.48 pF in total). Zeroing the layer
resistance of the flow's own database reproduces the read-back's extraction
on all 43,340 nets (24,511,628 ohm in total, every net equal).

==========  =========================  =====================
Layer       Flow's database            Read-back
==========  =========================  =====================
M1          1.2675 ohm/sq              0
M2, M7      0.5348, 0.4003 ohm/sq      0
V1 to V3    17.2 ohm per cut           0
V6, V7      8.2 ohm per cut            0
M8, M9      0.336, 0.356 ohm/sq        0
==========  =========================  =====================

Trunk nets
----------

Extracted resistance of release 2.0's trunk nets in ohm, from the flow's
database, from the read-back before and after the fix, and from the sign-off
run on the release 2.1 DEF (``build/signoff/throttle-layout1``, SS). The ECO
did not touch these nets.

======================  =======  ===============  ==========  ========
Net                     Flow     Read-back        Read-back   Sign-off
                                 before           after       SS
======================  =======  ===============  ==========  ========
``clk``                 144.8    203.6 (+40.6%)   144.8       148.2
``clknet_0_clk``        94.2     136.5 (+44.9%)   94.2        97.5
``clock_entry_clk``     48.7     69.8 (+43.5%)    48.7        50.4
``_11188_`` (mux out)   79.9     122.3 (+52.9%)   79.9        82.5
``clock_trunk_net_0``   901.9    1031.2 (+14.3%)  901.9       909.1
``clock_trunk_net_1``   2560.8   3147.4 (+22.9%)  2560.8      2598.2
Mux to trunk end        3542.6   4300.9 (+21.4%)  3542.6      3589.8
======================  =======  ===============  ==========  ========

``clock_trunk_net_0`` runs 55.1 um on M7 and 2.3 um on M6, with two stacks of
vias and two extra VIA67. ``clock_trunk_net_1`` runs 130.6 um on M6 and 20.4 um
on M7 with 43 VIA67, and has no non-default rule in the DEF or in either
database. The nets from ``clk`` to ``clock_trunk_net_0`` carry ``CTS_NDR_0``.

Over the whole design the read-back extracted a median 38.6% more resistance
per net than the flow's database (1.126 to 1.591 from the 1st to the 99th
percentile). Sign-off extracted a median 2.0% more than the flow's database
(1.006 to 1.046).

GDS and sign-off
----------------

The GDS is streamed from the final DEF, so it holds the DEF's geometry, which
is also the databases'. Measured in both releases' GDS (``klayout.db``, layer
70/0 and 60/0): the M7 of ``clock_trunk_net_0`` at (104.784, 80.000) um is
0.032 um wide, its M6 at (105.500, 102.032) um 0.032 um, and the M6 of
``clock_trunk_net_1`` at (95.000, 43.344) um 0.032 um. Resistance is in none
of these files.

Sign-off reads the DEF and extracts afresh with the kit's rules
(``rcx_patterns.rules``, in OpenROAD). Its trunk resistance is within 0.8% to
3.7% of the flow's database and 12% to 33% below the read-back's. The flow's
database is therefore right, and the read-back was wrong.

Fix
---

``flow/read_back_layers.tcl`` reads a database, reads the Liberty files so that
``set_layer_rc`` takes its values in kohm, applies the flow's layer settings
(the platform's ``setRC.tcl``, ``LAYER_PARASITICS_FILE``, and M8 and M9 as the
floorplan checks set them), stops if a layer from M1 to M9 or a cut from V1 to
V8 is still without resistance, and writes a copy. In
``scripts/throttle_checks.mk`` the routed timing of release 2.1 runs on such a
copy in place of a link to the release database, and the release 2.0 control
makes one after its read-back.

``flow/eco_throttle_final.tcl`` is not changed. It builds release 2.1's final
database, and the make rules delete and rewrite the release GDS whenever that
database is rebuilt. The GDS header carries the time it was written (release
2.1: 2026-12-22 18:34:05), so the release GDS would change. Release 2.1's
final database and its hand-off views therefore still lack the layer
resistance (see below).

Before and after
----------------

From ``make throttle-routed-timing``, ``throttle-stage-margins``,
``throttle-clock-leaf`` and ``throttle-def-control`` with ``THROTTLE_CHECKS_DIR``,
``THROTTLE_CHECK_SPEF`` and ``THROTTLE_REPORTS`` set to a scratch folder, and
``-o`` on the release 2.1 database. SS unless marked.

========================  ========  ===========  ===========  ========  ========
Figure (ps)               2.0 flow  2.0 read-    2.0 read-    2.1       2.1
                          database  back before  back after   before    after
========================  ========  ===========  ===========  ========  ========
Routed setup WNS          89.06     83.08        89.06        70.44     79.61
Hold WNS, FF              13.90     13.01        13.90        13.01     13.90
Insertion, minimum        268.2     272.4        268.2        272.4     268.2
Insertion, mean           276.5     282.4        276.5        282.4     276.5
Insertion, maximum        287.4     294.6        287.4        294.6     287.4
Register spread           19.2      22.2         19.2         22.2      19.2
Leaf 91 latency, first    271.3     276.8        271.3        281.6     276.0
Leaf 91 latency, last     273.1     279.1        273.1        283.6     277.4
========================  ========  ===========  ===========  ========  ========

After the fix the control's stage report equals release 2.0's own
(``stage_route.txt`` identical), and the control's extraction equals the
flow's on every net. Release 2.1's extraction equals release 2.0's flow
database on 43,325 of 43,340 nets within 0.1%, and the other 15 are all ECO
nets. The ECO's loss of routed WNS is 9.5 ps against both release 2.0 and the
control (18.6 ps and 12.6 ps before). Sign-off gave release 2.1 +82.6 ps
setup at SS (run 36). The clocks of the read-back were 4.2 to 7.2 ps later at
SS (mean 5.9 ps). Run 36's 10 ps is the clock leaf table of ``make
throttle-clock-leaf``, which sets release 2.0's flow database (271.3 to 273.1
ps on leaf 91) against release 2.1's read-back (281.6 to 283.6 ps): about 5.5
ps of it was the read-back, and the ECO's own 6.5 fF on the leaf adds 4.3 to
4.7 ps (276.0 to 277.4 ps after the fix). ``make throttle-clock-leaf`` now
gives +3.6 to +5.5 ps on the 33 sinks of both releases, where the build's
table gives +9.3 to +11.6 ps.

The stop in ``read_back_layers.tcl`` was seen to fail once, with a
``LAYER_PARASITICS_FILE`` that sets M4 to zero::

  [ERROR FLW-1241] No resistance on M4 after the flow's layer settings.

The release DEF checksums were compared after the runs
(``scripts/layout_checksums.sh``, releases 1.0, 2.0 and 2.1 byte-identical).

For the compact derivative
--------------------------

The derivative builds its tree as release 2.0 does, so its trunk nets get the
same rule, and its DEF, GDS and flow database will agree on the geometry as
long as the final DEF is written from the final database and the GDS is
streamed from that DEF, with no edit of the DEF in between. Sign-off then
times the same wires, and its extraction agrees with the flow's database to a
few percent, as it does for release 2.0.

Any step of the derivative that reads its DEF back and extracts (a control, an
ECO splice, a final database made from DEF) must first give the database the
flow's layer resistance, with ``flow/read_back_layers.tcl`` or the same lines,
taking the derivative's own ``LAYER_PARASITICS_FILE``. Each layout run should
compare the trunk nets' resistance in the flow's SPEF with the sign-off SPEF.
If the whole trunk is meant to be double-spaced, note that
``clock_trunk_net_1``, the longest trunk net, carries no rule in release 2.0.

Release 2.1's views
-------------------

Release 2.1's final database is read from DEF and so holds no layer
resistance, and its hand-off views had been extracted from it: the SS SPEF
held 3147.4 ohm on ``clock_trunk_net_1``, and the SS view's clock tree path
read 252.8 ps (least) and 306.8 ps (most), about 4 and 8 ps later than
release 2.0's 248.9 ps and 298.7 ps on the same tree. ``make
throttle-views`` now writes the views from the copy that
``read_back_layers.tcl`` makes. The views were written again this way
(``make throttle-views throttle-liberty-check THREADS=4``, Liberty check
passed on every view): the trunk nets' resistance in the SS SPEF now equals
release 2.0's flow database (2560.8 ohm on ``clock_trunk_net_1``), and the
SS view's clock tree path reads 248.9 ps and 298.7 ps, equal to release
2.0's to 0.01 ps. Making those views rebuilt release 2.1's layout from its
plan, since make saw a newer prerequisite. Its final DEF came out
byte-identical to runs/layout_checksums.txt, and its GDS was streamed again,
with a new time in its header.

Not changed or not checked
--------------------------

- Release 2.1's final database (``6_final.odb``) still has no layer
  resistance, because rebuilding it through make would stream its GDS again.
  Every check and view of release 2.1 now reads the copy with the layer
  resistance.
- The figures of run 36 stand as recorded. The corrected read-back gives
  release 2.1 a routed WNS of 79.6 ps (run 36: 70.4 ps) and an ECO loss of
  9.5 ps (18.6 ps), in a scratch folder; ``make throttle-checks`` was not run
  again in full.
- The 2.0% by which sign-off's resistance exceeds the flow database's was not
  investigated.
