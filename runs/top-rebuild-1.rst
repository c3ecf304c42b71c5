Tops laid out again from the mended RTL, release runs of commits 9596ea2 and fc3e48d
===================================================================================

Two changes reach the layout of the top. The AXI slave no longer carries out an offer whose valids
a master reset dropped (commit db90caa, ``rtl/ttp_axi_slave.sv``), and the 1.125 GHz top times
``scan_en`` over three ``core_clk`` cycles instead of leaving its setup untimed (commit 221d8e6,
``constraints/ttp_top_1125mhz_scan_en.sdc``). Both tops were therefore laid out again from the RTL,
and the leakage ECO and the layer mask ECO ran on them as before. The tile's RTL and constraints
did not change, and its views came out equal to release 1.2's (LEF and Liberty files identical).

Pins
----

The first build of the mended 1.125 GHz top moved its side pins: 2,372 lines of its LEF view
differed from release 1.2's. The pin placer follows the netlist, and only the 1.25 GHz grade read
release 1.0's pin table. Commit 73cea11 gives the 1.125 GHz top the same table, and the top's LEF
views of both grades now equal release 1.2's line for line. No own check compares the pins with
the table yet; the LEF views were compared by ``diff`` for this record.

Leakage goals
-------------

The layer mask ECO's leakage goal starts from the sign-off figure of the top it changes
(specification, section "Layer mask ECO", Goals). ``signoff run signoff/ttp_top_leak.toml --only
power`` and the same for ``ttp_top_1250mhz_leak`` on the working builds gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.125 GHz
     - 1.25 GHz
   * - Top after the leakage ECO, release 1.1 (record signoff-6)
     - 1.8326 mW
     - 1.8487 mW
   * - Top after the leakage ECO, mended RTL
     - 1.8361 mW
     - 1.8480 mW
   * - Added and swapped cells at their worst state (``make mask-vt``)
     - 16.95 + 0.014 uW (ten cells swapped to LVT)
     - 17.99 + 0.001 uW (one cell swapped to LVT)
   * - Goal
     - 1.8531 mW
     - 1.8660 mW

The working builds' final layouts equal the release runs' (the final DEFs of the leakage ECO and
the layer mask ECO differ in no line but the header), and the sign-off figures recorded from them
in ``runs/signoff.csv`` were met within the record check's tolerance in both release runs.

Mutants
-------

The mended RTL changes the draw. In the first mutant run on it, mutant 109 (the case match for
``OFFER_WRITE`` stuck at 1 in the logic of ``u_axi.response_error``) survived: it turns a response
that waits for its ready into SLVERR when a core reset begins while a further write is presented.
The patched bench's ``core_reset`` run now holds the ready low on an answered write and read,
presents a further write, starts a core reset and takes the waiting response at three points,
and checks code and data (commit 9596ea2). A hand-made copy of the mutant failed the run in all
six cases, and the release runs count 109 as caught by ``test=core_reset,seed=8``.

Two mutants of the control draw survive at both grades:

- 91, a constant inverted in ``u_history.mask``'s reset, is the mutant that record mutant-91
  proved equivalent.
- 94, ``read_axi`` stuck at 1 in the enable of ``u_classifier.u_perceptron.u_read_gate``, loads
  the weight read register every cycle. The configuration logic reads that register only at the
  edge after a weight read has loaded it, when both designs hold the same value, so reads are
  unchanged. After a weight write the answer register takes another value, which reaches
  ``s_axi_rdata`` while ``s_axi_rvalid`` is 0, where the interface leaves the data open, as for
  mutants 7 and 95 (record mutants-2). No proof was run.

Release runs
------------

The 1.25 GHz grade was judged from a clean clone of commit 9596ea2: ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt both grades from an empty ``build/`` (05:25 to 05:50) and was
stopped during the 1.125 GHz tile's sign-off when the moved pins were found, then restarted in the
same clone and build as ``make signoff GRADES=1250mhz GRADE=1250mhz SIGNOFF_FLAGS=--release``
(05:59 to 06:54), which reused the layouts and ran the grade's sign-off and own checks. The
commits after 9596ea2 change the 1.125 GHz top's settings and the stamp lists of the top's stages.
A rebuild of the 1.25 GHz grade at commit 2c2f06a gave final DEFs of both ECOs identical to the
release run's. The 1.125 GHz grade was judged from a clean clone of commit fc3e48d with ``make
signoff GRADES=1125mhz GRADE=1125mhz SIGNOFF_FLAGS=--release`` (06:36 to 07:56). Verdicts::

    SIGNOFF PASS ttp_tile_1250mhz_leak: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ttp_top_1250mhz_mask: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS ttp_tile_leak: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL ttp_top_mask (not signed off): 30 passed; failed: equiv; not applicable: antenna,
    rebuilt, faults
    ERROR equiv        5 of 6 items passed, 1853 s
            error registers: 1 of 6975 registers' next states are undecided:
            u_classifier.u_perceptron.product[7][8] [open: tool: ...]

Worst paths in sign-off::

    ttp_top_mask          setup SS +3.30 ps  hodo_bin[9] to u_classifier.u_hodo.word_bin[9]
                          hold  FF +8.53 ps  u_classifier.u_perceptron.hidden[8][1] to row_data[107] (SI)
    ttp_top_1250mhz_mask  setup SS +2.79 ps  u_readout.u_buffer.stored[0] to a history memory's ce_in
                          hold  FF +3.79 ps  hit_o1_code[22] to u_feeder.code[70]

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.125 GHz, 3ae5d8a
     - 1.125 GHz, fc3e48d
     - 1.25 GHz, 3ae5d8a
     - 1.25 GHz, 9596ea2
   * - Setup at SS / hold, sign-off
     - +3.71 / +3.10 ps
     - +3.30 / +8.53 ps
     - +3.32 / +5.47 ps
     - +2.79 / +3.79 ps
   * - Cells added, released cells swapped
     - 2,302, 6
     - 2,327, 10
     - 2,654, 4
     - 2,650, 1
   * - TT leakage (goal)
     - 1.8470 mW (1.8492)
     - 1.8508 mW (1.8531)
     - 1.8666 mW (1.8694)
     - 1.8630 mW (1.8660)
   * - ``scan_en`` to the SE pins, setup at SS / hold at FF (``checks-scan-enable``)
     - not timed
     - +1,243.3 / +103.7 ps
     - not run
     - +1,708.3 / +108.2 ps
   * - Largest clock arrival move at the hit input registers, SS / FF (limit 0.5 ps)
     - +7.22 / +3.94 ps
     - +9.32 / +5.22 ps
     - +16.98 / +12.25 ps
     - +15.16 / +8.67 ps
   * - Largest setup loss of untouched endpoints, SS / FF (tolerance 17.8 / 16.0 ps)
     - 23.5 / 11.1 ps
     - 27.4 / 12.7 ps
     - 28.1 / 16.0 ps
     - 28.7 / 11.9 ps
   * - Clock slew at TT over every tree pin of the flat top (limit 60 ps)
     - passed
     - passed
     - passed
     - 67.7 ps at ``clock_memory_11/A``, 3 pins over

The 3ae5d8a columns are record mask-eco-5's. The scan enable check did not exist then.

What failed or was not checked
------------------------------

- The 1.125 GHz top's equivalence is the open 'tool:' row of ``signoff/pending``: sign-off's
  solver left ``product[7][8]`` undecided (two registers at commit 3ae5d8a), so the release bars
  fail it. Every other check of that run passed, the record check with 17 of 17 items. ``make
  GRADE=1125mhz mask-equiv`` stands in and passed in ``make signoff-own`` at both grades.
- The clock arrival and untouched-slack checks fail at both grades as in release 1.2 (figures in
  the table above), and their ``mask-own:*`` rows in ``signoff/pending`` carry these figures.

- At 1.25 GHz the own clock check fails at TT: the inputs of the memory clock buffers
  ``clock_memory_9`` to ``clock_memory_11`` see up to 67.7 ps of slew. Column 0 has no register
  tree net free of hit input registers, so its layer copies' leaf joins ``clknet_0_clock_column_0_net``,
  and with the leaf's buffer among the copies that net now carries the long wire to them and also
  feeds those three buffers. Sign-off's clocks check, which reads the register clock pins, passed
  with at most 35.7 ps.
- No own check compares the top's pins with release 1.0's table (see Pins).
