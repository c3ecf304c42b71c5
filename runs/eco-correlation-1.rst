Leakage ECO margins against sign-off at 800 ps
==============================================

The leakage ECO keeps a swap only where every path through the cell keeps 10 ps of setup in the
tile, 20 ps at the top and 11 ps of hold in the flow's own timing. These margins stand for the
error of that timing against sign-off's. Release 1.0 set them from a few endpoints at 889 ps, and
the 1.25 GHz grade keeps them in ps. This run measures the error endpoint by endpoint on the
grade's ECO databases and the grade's sign-off runs of the same databases (``ttp_tile_1250mhz_leak``,
``ttp_top_1250mhz_leak``). The sign-off runs' DEFs are the ECO's ``final.def`` files, byte for
byte.

Run
---

``make GRADE=1250mhz eco-correlation`` in the checkout of commit b041571, on the ECO build in
``build/1250mhz/eco_flow`` and the ``signoff run --release`` runs of both ECO configurations in
``build/signoff`` (record: sign-off of both grades after their leakage ECOs). The same target run
on the clean build of release 1.1 (commit 37b19a0) and its sign-off runs gave the same summary to
the last digit. One timer session per level (``scripts/eco_correlation.tcl``, 4 threads) reads the ECO's final
database and the functional constraints as ``eco/leakage.tcl`` does, with the flow's extraction
in the slow and fast scenes (``read_spef -corner``). Sign-off's extraction (``SS.spef`` and
``FF.spef`` of the run, which are one file) is read into two more scenes of the same session,
so both sets of wires see the same constraints, port reference pins included. The tile session
took 5 s and the top's 13 s, and the summary is in ``build/1250mhz/eco_flow/correlation/summary.txt``. ``scripts/eco_correlation.py`` then gives the difference, flow less
sign-off extraction, so a positive figure is slack that the flow reads and sign-off does not.

The flow's extraction of the ECO database differs from the closed database's, which the ECO
session itself reads, only in the masters named on its ``*I`` lines. Its wires are the same.

The session's flow columns repeat the ECO's own figures (tile setup 10.1 ps, FF hold 14.0 ps;
top setup 8.9 ps, FF hold 2.9 ps, SS hold -1.9 ps).

Results
-------

=====================  ========  ======  ============  ===========  ============  ==========  ========  ==========
Check                  Margin    Ends    Mean (ps)     99.9 % (ps)  Largest (ps)  Near worst  Near      Near
                       (ps)                                                       ends        99.9 %    largest
=====================  ========  ======  ============  ===========  ============  ==========  ========  ==========
Tile setup, SS         10        6,604   -4.49         +1.50        +5.14         194         +2.70     +2.72
Tile hold, FF          11        6,604   +0.72         +2.91        +4.43         6,550       +2.69     +4.43
Tile hold, SS          11        6,604   +1.53         +6.35        +11.62        4,002       +4.68     +6.97
Top setup, SS          20        15,577  -3.28         +7.24        +11.10        1,611       +8.71     +11.10
Top hold, FF           11        15,575  +0.80         +9.59        +13.49        12,059      +4.46     +6.15
Top hold, SS           11        15,575  +1.91         +17.06       +25.40        773         +4.15     +4.35
=====================  ========  ======  ============  ===========  ============  ==========  ========  ==========

"Near worst" holds the endpoints within 60 ps of the worst slack of either column. The worst
slack of each column, beside sign-off's own:

=====================  ======  ===================  ==============  ================================================
Check                  Flow    Sign-off extraction  Sign-off's run  Sign-off's worst endpoint
=====================  ======  ===================  ==============  ================================================
Tile setup, SS         10.10   11.70                10.70           ``code[46]$_DFF_P_`` (from ``hit_code[46]``)
Tile hold, FF          13.98   13.52                13.50           ``u_sum.g_window[0].history[5][7]``
Tile hold, SS          40.24   39.94                39.90           ``u_sum.g_window[2].window[4]``
Top setup, SS          8.94    12.91                13.00           ``u_classifier.u_hodo.lookup_pass[29]``
Top hold, FF           2.93    4.95                 7.80            ``u_accept.request_bin[10]``
Top hold, SS           -1.91   1.01                 7.40            ``u_accept.request_bin[10]``
=====================  ======  ===================  ==============  ================================================

The session with sign-off's extraction repeats sign-off's worst slack to 0.1 ps at the top's setup
and the tile's hold. It misses by 1.0 ps at the tile's setup and by 2.9 and 6.4 ps at the top's
hold. Each miss is on a path from an input port to its register, where the input delay counts
from a reference pin's clock arrival, and both sets of wires share one two-corner session. At
those endpoints the session reads less slack than sign-off, so it overstates the flow's error
there. No cell on such a path is swapped, since the ECO keeps port registers, port buffers and
port logic.

Setup. The largest optimism in the tile is 5.1 ps, on a scan input (``u_sum.partial[3][5]/SI``,
587 ps of slack), and 2.7 ps near the worst. The 10 ps margin covers it with about 5 ps to spare.
At the top it is 11.1 ps, on the hit input register ``u_feeder.code[251]`` (kept), and 9.5 ps on
sign-off's worst endpoint, the hodoscope pass ``lookup_pass[29]``, which the flow reads at
22.4 ps and sign-off at 13.0 ps. The 20 ps margin covers it with about 9 ps to spare. A 10 ps
margin at the top would not. The error did not scale down with the period: it is of the same
size as release 1.0's 12.3 ps at 889 ps.

Hold. Near the worst, the flow is at most 7.0 ps optimistic in the tile and 6.2 ps at the top,
so 11 ps covers it. Over every endpoint the error reaches 11.6 ps in the tile (one endpoint) and
13.5 ps and 25.4 ps at the top at FF and SS (6 and 87 endpoints over 11 ps). Every one of these
has at least 140 ps of hold in sign-off's extraction. A Vt swap to a slower cell only adds data
path delay, and clock cells are kept, so the ECO cannot bring them near the margin.

Not measured
------------

- Flat timing. The top's session times the tiles by their models, so paths inside a tile seen
  from the top, and the tile edge, are not part of these figures.
- The TT corner and the shift mode.
- The error before the ECO. Only the ECO's final databases were timed, so the error of a swapped
  path is taken to be the same before and after its swap.
- Each corner in a session of its own. The extraction session shares the flow's two-corner
  session. Whether that is why it misses sign-off's worst hold at the top was not tested.
- The 1.125 GHz grade.

The table checker fails (exit 1) on a table cut off mid-line, on one cut at a line boundary (no
closing endpoint count), on a missing file, on a table without endpoints, on a value that is not
a slack and on a missing sign-off report. Each was run once on a spoiled copy of the tile's table.
