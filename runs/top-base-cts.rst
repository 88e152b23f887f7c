Top clock tree, base revision
=============================

The top's clock is built by ``flow/top_clock.tcl``. ``core_clk`` enters on the north edge over the middle
column channel. A trunk of BUFx16f runs down that channel to the crossing of the middle channel and on
to the strip. Branch buffers in the column channels beside the middle one feed one buffer a slice, next
to its clock pin: the far row from the middle channel, the near row from the strip. The strip's flops hang
on roots of their own, and the tree builder builds the trees below those roots, below the clock gates
and for ``ring_clk``. Each group of sinks is then padded with BUFx4f delay buffers ahead of its root until
it lies within 0.7 of a pad of the latest group. A slice counts with its own insertion delay, taken as the
middle of the minimum and maximum clock tree paths of its slow Liberty view.

Runs ``top-base-cts-1`` and ``-2`` are trials on the placed top. The placed slice's abstract has no clock
tree (its clock pin loads 950 fF and its latest clock path is 767 ps), so both runs read a view of the
slice that was written, one corner a session, from the slice's clock tree database. Its clock tree paths
at SS are 181 and 242 ps, balanced at 212 ps. All figures here are estimates from placement parasitics.

The first run rooted all 2,886 free flops on one buffer. The tree builder spread them over the 545 um
strip in eight levels, and flops of that one group arrived from 406 to 548 ps at SS. Port inputs are
timed against the mean arrival, so a register late in the tree failed hold by up to 120 ps:

::

    Startpoint: m_axi_rlast (input port clocked by core_clk)
    Endpoint: u_dealer.last_seen$_SDFF_PN0_
                                -119.8   slack (VIOLATED)
    [INFO RSZ-0032] Inserted 5591 hold buffers.

The free flops are now split into bins 68 um wide along the strip, each with a root over its
centroid and hung on the nearest trunk tap, and a bin of flops in the channels hangs on the middle
channel's taps. Each bin, each of the 11 clock gates and each slice is a group of its own (32 groups).
The first padding round of the second run put 276 pads, and the second 16. The groups then lay between
522 and 541 ps at SS, and hold repair needed half the buffers.

A third run (``top-base-cts-3``) repeated the second on the placement with the slices on the track grid
and the soft blockage above the strip (see the global route record). With no logic left in the
channels, the free flops fell into 8 bins.

=============================== ================ ================ ================
Figure                          top-base-cts-1   top-base-cts-2   top-base-cts-3
=============================== ================ ================ ================
Free flop roots                 1                13 bins          8 bins
Groups padded                   20               32               27
Pads (BUFx4f)                   105              292              202
Group latency at SS (ps)        516 to 528       522 to 541       533 to 552
Hold WNS before repair (ps)     -119.8           -67.3            -67.4
Hold buffers                    5,591            2,920            3,161
Setup WNS at SS after repair    +13.7            +2.4             -122.5
Hold WNS after repair (ps)      -0.9             +2.9             +2.6
=============================== ================ ================ ================

The setup paths left at the end of repair are ``test_mode`` into the ring node's response registers under
the 1000 ps crossing bound. The flow leaves ``test_mode`` free and times it from the mean clock arrival,
which the tree has moved to about 540 ps, and the bound ignores only the clock latency, not that offset:

::

    0.0  552.1   input external delay
    ...
    1091.2   data arrival time
    1000.0   max_delay
    -122.5   slack (VIOLATED)

Both sign-off modes hold ``test_mode`` constant, so these paths exist only in the flow, but repair still
spends SLVT buffers on them. The flow's timing of ``test_mode`` in the constraints must count from the
clock edge, not from the mean arrival, before the next top run.

Not judged yet: the balance at FF (the pads are sized at SS), the clock-pin slew at TT, and the routed
figures, which need the routed slice's own views.

Routed slice views
------------------

Run ``top-base-cts-4`` is the first on the slice's own views, written from its routed database
(``slice-base-eco-2``), after the floorplan, grid and placement were run again from them
(``top-base-place-4``, setup +77.9 ps at SS, floorplan check 29 of 29). The slice's clock tree paths at
SS are 148.5 and 201.8 ps, balanced at 175.1 ps. The free flops fell into 13 bins, two rounds put 238
pads, and the 32 groups lay between 484.7 and 500.1 ps at SS.

::

    tree: hold WNS -58.6 ps, TNS -27877.1 ps
    [INFO RSZ-0032] Inserted 2483 hold buffers.
    cts: setup WNS 8.8 ps, TNS 0.0 ps
    cts: hold WNS 3.1 ps, TNS 0.0 ps

The worst setup path is again the flow-only ``test_mode`` path, and the worst hold path is between the
merge's skid entries. The slice's clock tree test, run on the top with its limits widened, reads these
figures from placement parasitics:

=============================== ======== ======== ========
Figure                          SS       TT       FF
=============================== ======== ======== ========
Top flops, latency (ps)         463-508  343-395  273-331
Top flops, spread (ps)          44.6     51.9     57.5
Slice pins from the flops' mean -162.1   -124.4   -104.1
Worst clock slew (ps)           134.1    121.9    118.8
=============================== ======== ======== ========

The slice pins lead the top's flops by about the slice's own insertion delay at each corner. The slew
misses the 60 ps sign-off limit at TT on the inputs of the trunk and branch buffers: the middle tap
drives 380 um of wire to the strip and both far branches. A run that called
``repair_clock_nets -max_wire_length 60`` before the trees were built (``top-base-cts-5``) put 267
buffers on 20 nets, among them the bins' unbuilt leaf nets, and left a group without a clock arrival, so
that change was taken back. The trunk needs repeaters of its own, placed like its taps.


Repeated trunk
--------------

The next runs build the tree on the 40 um strip, with the drops of three cuts, on the column-paired netlist.
Runs ``top-base-cts-6`` to ``-10`` use the old slice views (``slice-base-eco-2``), and ``top-base-cts-11``
the views of the slice that make rebuilt (``slice-base-make-1``).

The trunk, the branches, the bin roots and the feeds of the slice pins are now wires with a buffer at least
every 45 um (``add_path`` in ``flow/top_clock.tcl``). Read at TT from placement parasitics, the worst input
slew of a tree buffer fell from 134 ps at SS and 122 ps at TT (``top-base-cts-4``) to 42.7 ps at TT
(``top-base-cts-11``). The groups now stand at about 590 ps at SS, against 500 ps before, since a slice pin
is now twelve buffers from the port.

The balance loop needed three changes, one run each:

=================== =========================================================== ==========================
Run                 What happened                                               Change
=================== =========================================================== ==========================
``top-base-cts-6``  Groups within 17 ps after 6 rounds, but the loop padded     Tolerance of one pad
                    every group that lacked 0.7 of a pad and the latest group
                    moved later each round (585 to 610 ps).
``top-base-cts-7``  ``test_mode`` timed from the clock's source in the flow:    ``test_mode`` held at 0
                    hold 470 ps short at the reset fan-out; from the mean       in the flow, as in ``func``
                    arrival, setup 320 ps short at the ring crossing.
``top-base-cts-8``  One pad a round after the first: a bin 358 ps behind        Each round pads by what
                    gained 19 ps a round and the loop gave up.                  a group lacks
``top-base-cts-9``  Balanced, but ``status_error``, 110 um north of its bin's   A third tier of bins on
                    root, was fed by a clone of that root ahead of the pads:    the trunk's root
                    hold -392.8 ps before repair.
``top-base-cts-10`` Tree hold -60.9 ps before repair; 6,155 hold buffers at     Hold margin 10 ps
                    15 ps of margin.
=================== =========================================================== ==========================

::

    top_clock: slice clock tree paths 148.8 and 198.4 ps, balanced at 173.6 ps
    top_clock: balance round 0, latest group at 587.9 ps, earliest at 58.3 ps
    top_clock: 224 pads of 19.2 ps
    top_clock: balance round 1, latest group at 595.7 ps, earliest at 580.1 ps
    tree: hold WNS -60.0 ps, TNS -34954.9 ps
    [INFO RSZ-0032] Inserted 4871 hold buffers.
    cts: setup WNS 12.1 ps, TNS 0.0 ps
    cts: hold WNS 8.3 ps, TNS 0.0 ps

Most hold repair is at the inputs: with the registers balanced at SS, the R input register is clocked about
45 ps after the mean arrival at FF, so ``m_axi_rdata`` and ``desc_data`` miss hold by 45 ps without buffers.
Global route of ``top-base-cts-11`` (``top-base-groute-14``) ended with no overflow on any layer, 908,406 um
of wire, setup +0.7 ps and hold +0.8 ps after repair. Hold repair stopped short of its 10 ps margin on scan
paths between the fetch unit's tracking entries.
