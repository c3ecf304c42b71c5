Timing gaps between the project's sessions and sign-off
=======================================================

The project's own timing sessions read three sets of paths differently from sign-off on the same
databases: hold on the top's inputs (worst ``accept_bin[10]``), the 1.25 GHz top's worst setup in
flat timing, and the 1.25 GHz tile's output paths in the path tables, together with the tile
model's reading of the paths at its pins against flat timing. Each gap was traced on one endpoint
by timing it in the project's session and in a session set up as sign-off's log shows, changing
one thing at a time.

The sign-off session is openroad with one corner, sign-off's database and extraction from the
run's folder, the wires read before the constraints and again after them, as in the run's
``timing/func/SS/sta.tcl``. It repeats the runs to 0.01 ps: +13.95 ps setup and +7.36 ps hold on
the closed 1.25 GHz top (``ttp_top_1250mhz``: +13.952 and +7.358), +10.58 and +36.22 ps on the
closed tile (``ttp_tile_1250mhz``: +10.578 and +36.220). The project's sessions run in the layout
tool, so the first change in each chain is that tool on sign-off's inputs. Unless a line says
otherwise, the databases are the closed 1.25 GHz levels (``build/1250mhz/flow``) and the sign-off
runs those of record "Sign-off of the 1.25 GHz grade's closed levels". All sessions and their
reports are under ``/var/cache/gila-ttp/gaps``.

Causes
------

Every port budget counts from the register nearest the mean clock arrival, and the input hold
check starts at that register's early arrival. Which register that is, and when it is early,
depends on the wires it was chosen on. The flow's final session (``flow/top/final.tcl``) reads
the constraints before any wires and picks one register for both corners, so it chose
``u_history.g_column[1].u_column.column_q[129]``, which lies 4.1 ps before the mean once the
wires are in. Flat timing picks after the wires, one corner at a time, but reads the layout tool's
extraction, which splits coupling and ground capacitance otherwise than sign-off's and brings the
top's clock in 5.8 ps earlier (mean 451.8 ps against 457.6 ps at SS). That alone is the flat gap:
flat timing on sign-off's extraction reads +7.0 ps where sign-off reads +7.4 ps.

The flat setup gap (+8.9 against +14.0 ps on ``product[11][14]``) is the same extraction, 4.6 ps,
and the layout tool's timing of gate inputs that it takes to carry one signal as switching
together, 0.4 ps here. Sign-off's timer times each input alone. The second effect is large where
the eight tiles' window flags meet: the AND3 and AND4 of the window gate's enable take 8.4 and 9.1
ps more in flat timing than with each input timed alone. With the extraction this is all of the 23
to 27 ps by which the tile model seemed kinder than flat timing. Read as sign-off reads it, the
model is 0.7 to 5.6 ps more pessimistic than flat timing on setup of the paths out of the tiles,
and 0.4 to 7.9 ps kinder on their hold.

The path table's output gap is a difference between the two timers. For an output budget with a
reference pin, sign-off's timer takes that register's arrival on the data's side (late for setup,
early for hold) and gives no reconvergence credit. The layout tool takes the capturing side and
credits the common clock path, which costs the spread between early and late less the credit: 7
to 19 ps at the tile's outputs and 1 to 67 ps at the top's. The table's session also read the
constraints before the wires (7.0 ps on ``sum_valid``), and its other endpoints carried the
one-signal reading (17.6 ps on ``u_lookup.scores[20]``) and the layout tool's extraction (up to
14 ps).

A residue stays between the timers. Two tile registers lie within 0.01 ps of the mean, and the two
timers, whose arrivals differ by a few hundredths of a ps, pick different ones. Their spreads
differ by 7.2 ps, so every tile port reads 3.6 ps apart. At the top the same tie is worth 0.4 ps.

Other candidates were ruled out. Every session reads the same constraints, so drivers, loads,
uncertainty and derates are equal, and no path group has a derate or delay of its own. The tile
models are written without a driving cell. Sign-off's sequential libraries, whose clock gates have
no ``when`` condition, change nothing here: flat timing on the kit's libraries and the layout tool
on sign-off's both read +7.00 ps on sign-off's wires. Reading the wires once or per corner matters
only through the reference register that a two-corner session picks.

Fix
---

Flat timing now reads wires extracted as sign-off extracts them. ``scripts/extract_wires.tcl``
reads each level's routed DEF in openroad, gives the vias the kit's resistances and extracts with
the kit's rules into one file for every corner, and ``tools/checks.mk`` runs it for the tile and
the top before the four flat sessions. On both grades' released databases the four files equal
sign-off's ``SS.spef`` of the ``_leak`` runs byte for byte, apart from the date. The own timing
sessions (``scripts/read_views.tcl``) and the path tables (``scripts/path_groups.tcl``) source
``tools/check_timer.tcl``, which times each input of a gate alone, and set output budgets with a
reference pin from that register's arrival on the data's side (``scripts/output_budgets.tcl``).
The path tables now read the wires before the constraints and again after them, and time the
slow corner alone.

The flow's sessions were not changed. ``flow/top/final.tcl`` and ``flow/tile/final.tcl`` would
extract first and read the wires per corner before ``read_checked_sdc``, and again after it. In a
session set up as ``flow/top/final.tcl`` that takes ``accept_bin[10]`` from -1.91 to +2.41 ps at
SS and from +2.93 to +5.43 ps at FF. With sign-off's extraction as well it reads +4.88 and
+7.24 ps, and the 2.1 ps left to the flat session at SS is the one register that both corners
share. The route stage, the views and the leakage ECO (``eco/leakage.tcl``) also read the
constraints before their wires, and the ECO's -1.92 ps on this input, which commit 37b19a0 worked
around, is this reading.

Results
-------

Released databases (``build/eco_flow``, ``build/1250mhz/eco_flow``). Before is the release run's
``eco-checks``, after is ``make checks-flat CHECK_FLOW=... CHECKS=...`` of this record, sign-off
the runs of the ``_leak`` configurations in ``build/signoff``:

=====================================================  ========  ========  ======================
Figure (ps)                                            Before    After     Sign-off
=====================================================  ========  ========  ======================
1.25 GHz, flat setup at SS                             +8.9      +13.0     +13.0
1.25 GHz, flat hold at SS (``accept_bin[10]``)         +2.9      +7.0      +7.4
1.25 GHz, flat hold at FF (``accept_bin[10]``)         +6.0      +7.8      +7.8
1.25 GHz, window gate enable from ``u_tile3``, SS      +94.5     +122.6    +120.3 (tile model)
1.125 GHz, flat setup at SS                            +10.6     +10.0     +10.0 tile, +11.5 top
1.125 GHz, flat hold at FF (hit inputs)                +3.3      +3.7      +3.5
1.125 GHz, window gate enable from ``u_tile3``, SS     +68.0     +97.2     +94.6 (tile model)
=====================================================  ========  ========  ======================

After the fix, the flat session at SS reads every top endpoint that no tile launches within 0.6 ps
of the model-based sign-off run, and every top port within 0.5 ps, at both grades. The 1.25 GHz
worst setup moves from ``product[11][14]`` to ``lookup_pass[29]``, sign-off's worst endpoint. The
1.125 GHz flat setup is now the tile's own worst path (``u_tile1`` ``entry[2]`` to
``u_table.rdata[4]``, +9.96 ps, against +9.99 ps in the tile's run), and its FF hold sign-off's
worst endpoint, ``hit_o6_code[7]`` (``hit_o1_code[14]`` before).

Path tables (``make paths-tile paths-top`` with ``PATHS_OUT`` of this record), endpoint slack less
sign-off's, on the closed 1.25 GHz levels:

===================  ===============  ===================  ==========================
Table rows           Before           After                After, sign-off's wires
===================  ===============  ===================  ==========================
Tile outputs         -32.9 to -27.1   -5.9 to -0.4         -3.7 to -3.6
Tile, other ends     -29.1 to +3.8    -10.9 to +2.5        -0.2 to +3.7
Top outputs          -76.8 to -10.0   -1.9 to +5.4         +0.4 to +0.5
Top, other ends      -25.4 to +12.2   -18.1 to +8.7        -0.6 to +0.3
===================  ===============  ===================  ==========================

The last column passed the extracted wires by ``paths_spef``. The Makefile still gives the tables
the flow's extraction, which is what the middle column shows.

The chain on ``accept_bin[10]`` to ``u_accept.request_bin[10]``, hold at SS, one change a row:

=========================================================  ===================  =============  =======
Session                                                    Reference register   Early arrival  Slack
=========================================================  ===================  =============  =======
As ``flow/top/final.tcl``: two corners, constraints first  ``column_q[129]``    411.8          -1.91
Wires read before the constraints                          (another)            416.1          +2.41
One corner (flat timing as released)                       ``threshold[15]``    416.6          +2.90
Sign-off's extraction (flat timing now)                    ``hold_data[37]``    423.7          +7.00
Sign-off's timer (the sign-off session)                    ``hold_data[38]``    424.0          +7.36
=========================================================  ===================  =============  =======

The chain on the tile's ``sum_valid`` output, setup at SS: +43.48 ps in the path table as
released, +50.47 with the wires first, +50.42 at one corner, +70.51 with the output budgets read
as sign-off reads them, +68.02 on sign-off's extraction (the tied register), +71.64 in the sign-off
session and the run. The window gate enable on the closed top: +94.5 ps flat as released, +104.86
on sign-off's extraction, +122.59 with each gate input timed alone, +120.31 through the tile model
in the sign-off session.

Report lines
------------

``accept_bin[10]`` at SS, the flow's final report and sign-off's (``hold_slow.rpt``, ps;
``timing/func/SS/hold.rpt``, ns)::

       1.45  411.79 ^ u_history.g_column[1].u_column.column_q[129]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       0.00  411.79 v input external delay
              -1.91   slack (VIOLATED)

    0.0184    0.0013    0.4240 ^ u_history.hold_data[38]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
              0.0000    0.4240 v input external delay
                        0.0074   slack (MET)

The tile's ``sum_valid`` on sign-off's wires, the layout tool against the sign-off session::

    34.18    1.26  949.32 ^ u_lookup.active[258]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
           -27.00  922.32   clock uncertainty
             7.93  930.25   clock reconvergence pessimism
          -593.00  337.25   output external delay
                    49.30   slack (MET)

    20.53    1.48  979.60 ^ u_sum.g_window[1].history[4][10]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
           -27.00  952.60   clock uncertainty
             0.00  952.60   clock reconvergence pessimism
          -593.00  359.60   output external delay
                    71.64   slack (MET)

The window gate enable in flat timing, each gate's delay with the one-signal reading and without
it::

    remap16912/Y (AND3x2_ASAP7_75t_SL)   51.76   43.39
    remap18869/Y (AND4x2_ASAP7_75t_SL)   59.47   50.34

Checks run
----------

``make signoff-scripts`` with ``CHECKS`` in this record's folder passed on both grades' released
databases, and ``make signoff-scripts-faults`` on the 1.25 GHz grade caught every fault, the new
one among them: the extraction without the tile's DEF fails with ``FAIL wires ttp_tile: ...
final.def is missing``. ``make paths-tile paths-top`` ran at both grades routed and at 1.25 GHz
placed. The placed tables keep their rows at the tile (44) and lose 9 of 270 at the top, each
endpoint up to 5.3 ps (tile) and 12.2 ps (top) kinder, all of it from timing gate inputs alone:
with the one-signal reading back, the top's placed table equals the released one.

Not checked
-----------

- The clock report, the leakage and the scan input check still read the flow's extraction. On
  sign-off's wires the top's mean clock arrival at SS is 5.8 ps later.
- The eco-correlation step was left as it is, because it mirrors the leakage ECO's session. Its
  sign-off columns on ``accept_bin[10]`` (+1.01 ps at SS, +4.95 ps at FF), which record "Leakage
  ECO margins against sign-off at 800 ps" left unexplained, are what a two-corner session reads
  with sign-off's extraction after the constraints: +1.01 and +4.95 ps in this record's session.
- The tie of the reference register is not removed. Tile ports can read up to 3.6 ps off sign-off.
- TT, the shift mode's chains and the 1.125 GHz path tables against sign-off were not traced. The
  1.125 GHz closed top was not compared, because the sign-off run in ``build/signoff/ttp_top`` is
  of an earlier database.
- The tile model against flat timing was compared only at SS on the released tops, and only on
  paths out of the tiles. Paths into the tiles end at a tile pin in sign-off and inside the tile in
  flat timing, so they were not paired endpoint by endpoint.
