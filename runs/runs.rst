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
=================  =======  ==========  =========  =========  =========  ========  =====  ============  =====================

