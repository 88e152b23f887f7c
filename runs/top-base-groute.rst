Top global route, base revision
===============================

These runs route the trial clock tree database of ``top-base-cts-2`` (slice view from the slice's clock
tree database) with signals on M2 to M7.

Pin access
----------

The first run (``top-base-groute-1``) stopped in pin access, on the same pin of every slice:

::

    [ERROR DRT-0073] No access point for gen_slice\[5\].u_slice/bus_data[101] (vdec_slice).

The slice's pins lie on its own M3 and M5 tracks, but the slices stood at x = 5.0 + k x 136.36 um, which
is on neither the top's M3 grid (0.036 um) nor its M5 grid (0.048 um). Every slice pin was then off the
top's tracks (DRT-0418 and DRT-0419 on all of them), and for ``bus_data[101]`` the router found no
off-grid access at all. Each slice's x is now rounded to 0.144 um, the common pitch of the two grids
(5.040, 141.408, 277.776 and 414.144 um). The channels become 10.008 um and the east margin 4.936 um, and
the die and every pin stay in place. Pin access then passed with no warning on any slice pin.

Congestion
----------

The second run (``top-base-groute-2``, layer adjustments of 0.1 on M2 to M7) ended with overflow:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1098768        414008           37.68%             5 /  0 / 693
    M4              971514        400458           41.22%             5 /  0 / 868
    M6             1678048        310771           18.52%            15 /  0 / 6994
    Total          9335454       1768396           18.94%            29 /  2 / 8650

Of the overflow, 4,424 lay over near-row slice 1 between x = 220 and 260 um and y = 45 and 51 um, in
gcells of horizontal capacity 0 to 3. That band is a pair of M8 straps, whose via stacks onto the slice's
M5 straps cut every M6 track in it about every 3 um. The nets there were the slice bus and nets of the
top's own logic (``_01809_``, ``_02013_``), which ran from the strip up to cells that global placement had
put in the middle column channel. The placer had filled the channels with logic.

A soft placement blockage over everything above the strip was tried next, to keep the top's logic in
the strip (``top-base-place-3``). The clock tree of that placement (``top-base-cts-3``) routed far worse
(``top-base-groute-3``, adjustments of 0.25 on M2 to M5 and 0.15 on M6 and M7, overflow 73,286 with
45,570 on M6). To compare like with like, both placements were then routed globally without a clock tree,
with those same adjustments:

======================== ================= =================
Figure                   groute-4, with    groute-5, without
======================== ================= =================
Placed WNS at SS (ps)    -87.6             +90.3
Overflow M2              9,973             4,141
Overflow M4              14,708            6,613
Overflow M6              44,171            14,892
Total overflow           69,301            25,722
======================== ================= =================

The blockage was taken out again. Which nets it lengthened was not traced. Without it, the overflow still lies on the horizontal
layers at the centre: 5,317 over near-row slices 1 and 2 and 6,919 in the strip between x = 204 and
340 um, almost all of it on ``bus_data`` and ``out_data``. Over a slice, M6 is the only horizontal layer,
and the M8 strap pairs (4.0 um in every 10.8 um) and their stacks onto the slice's M5 straps take 37% of
its tracks. Feeding the slices at fewer M8 straps would free them, but the slice's 0.12 um M5 straps then
carry their current three times as far. Detailed routing was not started, since global routing did not
converge.

Run ``top-base-groute-6`` routes the clock tree of ``top-base-cts-4`` (routed slice views) with a tenth of
every layer held back, which left 7,686 overflows on the placed trial top (5,418 of them on M6). It was
still in its overflow iterations (8 of 50) when this record was written, so it has no figures here.

Cause and next step
-------------------

The merge ORs the eight slices' 256-bit rows in one expression, and synthesis flattens it, so nothing
makes the tree pair a far-row slice with the near-row slice below it. The first gates of every slice's
``out_data`` stand at that slice's own pins (mean load positions read from ``placed.odb`` of
``top-base-place-4``: y = 20 to 25 um for the near row and 138 to 142 um for the far row, each under
its own column), and the rest of the tree is free to meet anywhere. A cut beside the centre then carries
the bus (256 wires) and the rows of the four slices on that side (1,024 wires), against about 900 tracks on
M4 and M6 in the strip, where the plan counts 512 wires. The next run makes the tree follow the plan: a
2:1 OR stage at each column base (far and near slice of one column), one for each half and one at the root,
written as separate stages in the RTL and kept apart in synthesis, with each column stage placed at its
column base by the floorplan script. That is an RTL change after freeze, with this run as its reason.

Column-paired merge tree
------------------------

Run ``top-base-groute-7`` tested that cause. The merge now ORs each column's near and far slice in a stage of
its own, then each half and then the root, and keeps the stage outputs apart in synthesis (``column_row`` and
``half_row``), so every column stage is a row of OR2 cells fed by one column's two slices. The netlist was
synthesized into ``build/vdec_top/or_trial`` (28,407 cells, 1,107 more than before), floorplanned, placed
and routed globally without a clock tree, with the settings of ``top-base-groute-5``:

::

    placed: WNS 64.6 ps, TNS 0.0 ps
    M6             1572241        273483           17.39%             7 /  0 / 6812
    Total          8129880       1558774           19.17%            21 /  0 / 10824
    [INFO GRT-0018] Total wirelength: 984780 um

=================== ================= =================
Figure              top-base-groute-5 top-base-groute-7
=================== ================= =================
Placed WNS at SS    +90.3 ps          +64.6 ps
Overflow M2         4,141             1,588
Overflow M4         6,613             2,373
Overflow M6         14,892            6,812
Total overflow      25,722            10,824
Wire length (um)    1,097,384         984,780
=================== ================= =================

The overflow fell by 58% and the wire length by 10%. What is left lies mostly on M6, where the M8 strap
pairs and their via stacks onto the slices' M5 straps take 37% of the tracks over a slice. The top's bench,
coverage and mutant checks pass on the changed RTL (``signoff --only design,bench`` and
``--only mutants,coverage``). No clock tree, detailed route or timing after routing was run on it.

Supply drops and strip height
-----------------------------

The column-paired netlist of ``top-base-groute-7`` was routed again with the supply drops changed, on its own
placement (runs ``top-base-groute-8`` to ``-11``), and then floorplanned and placed again with a taller strip
(``-12`` and ``-13``). All use the layer adjustments of ``top-base-groute-5``, the old slice views and no clock
tree, so they compare floorplans only.

The drops from the M8 straps to the slices' and strip's M5 straps were full stacks as wide as the M8 strap
(1.6 um), so their M6 pads closed every M6 track under a strap pair to horizontal wires. With
``add_pdn_connect -max_rows 3`` each drop is three cuts tall, and M6's routing resource rose from 1,572,241 to
1,636,509. Runs with 2 and 4 rows, and with 3 rows and ``-ongrid {M6 M7}``, stopped in the router's extra
iterations with an error inside FastRoute:

::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (335, 3) usage=65535 limit=3400

The run with 3 rows finished:

::

    M2              908695        274362           30.19%             5 /  0 / 1343
    M4              840615        268020           31.88%             5 /  0 / 1764
    M6             1636509        293664           17.94%             4 /  0 / 2339

Of its 5,462 overflows, 4,008 lay in the 25 um strip, spread from x = 80 to 440 um at every height, and 1,665
over the near row. The strip holds 4,400 um2 of the top's own cells, which is 33% of its area, but every
bus from the centre to the slices' pins and the merge's column and half rows cross it horizontally, on M2,
M4 and M6 only. The strip was then made taller, with the slices, channels and north edge moved up by the
same amount and every south pin in place:

=================== ============== ============== ============== ==============
Figure              groute-7       groute-10      groute-12      groute-13
=================== ============== ============== ============== ==============
Strip height        25 um          25 um          35 um          45 um
M8 drops            full stacks    3 cuts         3 cuts         3 cuts
Die height (um)     254.38         254.38         264.38         274.38
Placed WNS at SS    +64.6 ps       +64.6 ps       +85.4 ps       +61.9 ps
Overflow M2         1,588          1,343          2              0
Overflow M4         2,373          1,764          12             6
Overflow M6         6,812          2,339          95             28
Total overflow      10,824         5,462          109            34
Wire length (um)    984,780        975,295        941,009        924,031
=================== ============== ============== ============== ==============

The flow now uses a 40 um strip (die 545.44 x 269.38 um, 2.02:1) and drops of three cuts. The error in
FastRoute was not traced; the flow's global route runs without extra iterations once overflow is gone, and
its log is read for it.
