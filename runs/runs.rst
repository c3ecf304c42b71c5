Runs
====

Each row names the record that gives its details. Setup slack is at the slow corner and hold at
the fast corner in the functional mode, with 5% derates and 27 ps of setup uncertainty.
Placement figures use ideal clocks, so their hold is before any repair. Area is the standard-cell
and tap area, without fill. DRC counts the sign-off deck's markers outside the classes that stock
blocks break too, in its sampled windows.

=================  =======  ==========  =========  =========  =========  ========  =====  ============  =====================
Record             Level    Stage       WNS (ps)   TNS (ps)   Hold (ps)  Overflow  DRC    Area (um2)    Commit
=================  =======  ==========  =========  =========  =========  ========  =====  ============  =====================
tile-layer-groups  tile     synthesis   met (est)  n/a        n/a        n/a       n/a    1,937         4835ca8
tile-place-1       tile     placement   +38.8      0          -9.1       0         n/a    2,633.3       7d5d699
bench-first        top      RTL bench   n/a        n/a        n/a        n/a       n/a    n/a           1ff2d44
top-place-1        top      placement   -63.3      -1,319.6   -5.9       0         n/a    5,674.4       24b5c69
top-place-2        top      placement   +57.3      0          -6.5       0         n/a    5,728.2       33b2870
top-scan-ends      top      placement   +32.2      0          -6.5       0         n/a    5,770.5       95b0397
mutants-1          top      RTL bench   n/a        n/a        n/a        n/a       n/a    n/a           74b1890
tile-route-1       tile     routed      +43.1      0          +13.6      0         0      2,742.8       f6b4a21
top-route-1        top      routed      +18.3      0          +8.6       0         0      6,629.2       880963d
signoff-1          tile     sign-off    +46.4      0          +13.3      0         0      2,721.5       5be5aa9
signoff-1          top      sign-off    +28.1      0          +3.4       0         2,822  6,528.6       5be5aa9
signoff-2          top      sign-off    +38.0      0          +9.9       0         0      6,567.3       4b59cda
top-trunk-1        top      routed      +15.2      0          +3.4       0         0      6,709.6       0ac5b32
signoff-3          tile     sign-off    +46.4      0          +13.3      0         0      2,721.5       10ff053
signoff-3          top      sign-off    +40.4      0          +3.5       0         0      6,548.9       10ff053
signoff-4          tile     ECO         +10.0      0          +12.9      0         0      2,721.5       183caa5
signoff-4          top      ECO         +11.5      0          +3.5       0         0      6,548.9       183caa5
grade-groups-0     tile     routed      +43.1      0          n/a        0         0      2,742.8       release 1.0
grade-groups-0     top      routed      +34.0      0          n/a        0         0      6,629.2       release 1.0
grade-groups-1     tile-g2  placement   +45.5      0          +4.5       0         n/a    2,650.1       5ec8be3
grade-groups-1     top-g2   placement   +44.7      0          -5.9       0         n/a    5,795.5       02d3ddd
grade-groups-1     tile-g2  routed      +11.1      0          +13.0      0         0      2,741.7       5ec8be3
grade-groups-1     top-g2   routed      +8.9       0          +2.9       0         0      6,750.2       02d3ddd
signoff-5          tile-g2  sign-off    +10.6      0          +12.6      0         0      2,720.4       af7e581
signoff-5          top-g2   sign-off    +14.0      0          +6.2       0         0      6,649.6       0032909
signoff-6          tile     ECO         +10.0      0          +12.9      0         0      2,721.5       37b19a0
signoff-6          top      ECO         +11.5      0          +3.5       0         0      6,548.9       37b19a0
signoff-6          tile-g2  ECO         +10.7      0          +13.5      0         0      2,720.4       37b19a0
signoff-6          top-g2   ECO         +13.0      0          +7.4       0         0      6,649.6       37b19a0
signoff-6          tile-g2  release     +10.7      0          +13.5      0         0      2,720.4       6824ff2
signoff-6          top-g2   release     +13.0      0          +7.4       0         0      6,649.6       6824ff2
timing-gaps-1      top-g2   analysis    +13.0      0          +7.0       n/a       n/a    n/a           ac53ce6
mask-eco-1         top      mask ECO    +5.4       0          +2.1       0         0      6,825.0       cc35221
mask-eco-1         top-g2   mask ECO    +0.3       0          +4.8       0         0      6,935.4       cc35221
mask-eco-3         top      mask ECO    +0.9       0          +3.2       0         0      6,824.6       6be3b98
mask-eco-3         top-g2   mask ECO    +3.2       0          +5.5       0         0      6,947.0       6be3b98
mask-eco-3         top-g2   release     +3.2       0          +5.5       0         0      6,947.0       e06a86e
mask-eco-4         top      mask ECO    +5.5       0          +4.4       0         0      6,823.3       d35b985
mask-eco-4         top-g2   mask ECO    +5.2       0          +3.0       0         0      6,947.9       d35b985
mask-eco-5         top      mask ECO    +3.7       0          +3.1       0         0      6,821.6       3ae5d8a
mask-eco-5         top-g2   release     +3.3       0          +5.6       0         0      6,951.1       3ae5d8a
top-rebuild-1      top      release     +3.3       0          +8.5       0         0      6,986.9       fc3e48d
top-rebuild-1      top-g2   release     +2.8       0          +3.8       0         0      6,935.7       9596ea2
=================  =======  ==========  =========  =========  =========  ========  =====  ============  =====================


Other records: ``power-1`` (power of the top by part, on the run of ``signoff-2``), ``top-hold-1``
(the paths that set the top's hold at FF, on the run of ``signoff-3``) ``mutant-91`` (proof
that the top's surviving mutant 91 is equivalent) and ``eco-1`` (first working runs of the leakage
ECO). ``signoff-4`` is the sign-off of both levels after the leakage ECO, the run of release 1.0,
with the Vt mix and leakage before and after.

Rows marked ``-g2`` are the 1.25 GHz grade, at 800 ps. ``grade-groups-0`` sorts release 1.0's
endpoints under the grade's cut by cause, ``grade-groups-1`` is the grade's closure by group,
``leakage-trace-1`` traces the project's leakage figure against sign-off's power check,
``signoff-5`` signs off the grade's closed levels, ``signoff-6`` is the run of release 1.1 with
the grade's release runs, and ``eco-correlation-1`` measures the leakage ECO's timing error at
800 ps endpoint by endpoint against the same session on sign-off's extraction. ``mask-eco-1`` is
the first working runs of the layer mask ECO, and ``mask-eco-2`` the routing that holds the clock
network's wires, tried against the clock arrival limit of review item M2, ``mask-eco-3`` the
sign-off of both grades' working build, and ``mask-eco-4`` the synthesis as the released top built
its operators, the threshold swap step and the clean ``make signoff`` of commit d35b985, and
``mask-eco-5`` the layer copies' leaf among the copies and the clean release run of commit
3ae5d8a. ``top-rebuild-1`` lays both tops out again from the mended AXI slave, with release 1.0's
pins at both grades, and gives the release runs of commits 9596ea2 (1.25 GHz) and fc3e48d
(1.125 GHz).

Pictures
--------

The pictures in ``runs/`` are generated by OpenROAD's viewer from the build of the clean run in
``signoff-3`` (commit 10ff053) and copied here. The leakage ECO of ``signoff-4`` changes only cell
masters in place, so its layout looks the same. ``ttp_top_placed.png`` and its 800-pixel copy
``ttp_top_placed_small.png`` come from ``make top-picture`` (``flow/top/picture.tcl``): every
standard cell is filled in yellow, the history memories are labelled history [c][m] for
``u_history.g_column[c].u_column.g_macro[m]`` and the weight memories weights a and b, and the
column edges lie on the centre lines of the channels between the tiles. ``ttp_top_column.png``
comes from ``make top-final`` (``flow/top/picture_column.tcl``) and shows band column 3 under
``u_tile3`` and ``u_tile4``, each memory with its master, orientation and pin side, and the
cells filled by kind with a legend that counts them. ``ttp_top_routed.png`` and
``ttp_tile_routed.png`` are the routed top and tile from ``make top-final`` and ``make
tile-final``.

``ttp_top_routed_small.png``, the README's picture, is the 800-pixel copy of the routed top of
release 1.3's 1.125 GHz grade after both ECOs (``build/mask_flow/ttp_top/final/routed_small.png``,
drawn with ``routed.png`` by ``make mask``) from the build of the release run of commit fc3e48d
(record ``top-rebuild-1``). ``ttp_top_1250mhz_routed.png`` is the same picture of the 1.25 GHz
grade from the release run of commit 9596ea2 (``make GRADE=1250mhz mask``), identical to its copy
in that build.

``ttp_top_mask_column.png`` is band column 3 of the 1.125 GHz top after the layer mask ECO
(``build/mask_flow/ttp_top/final/column.png``, drawn by ``make mask`` with
``flow/top/picture_column.tcl``) from the build of the release run of commit fc3e48d; the feeder
registers include the column's 48 new flops.
