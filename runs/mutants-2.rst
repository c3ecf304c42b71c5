Coverage and mutants, second pass
=================================

Runs: ``signoff run signoff/ttp_top.toml --only coverage`` and ``--only mutants`` (and the same for
``ttp_tile``) at 2 threads on the bench of commit 1174f5e, then again inside the first sign-off
runs (record: first sign-off of both levels), which gave the same figures.

The bench gained two runs. ``slots`` sends accepts for every one of the 32 history slots, with
layer 15 (must be incomplete) and with the close marker (must be taken), and late accepts at age
160, and checks each packet beat by beat against the hits driven at the pins. ``saturation`` drives
five score-limit cases and then a 72,000-cycle flood that brings five counters to 65535. Byte
strobes on the registers, the table and the weight staging register, resets across a table read,
and the trailer waiting for buffer room were added to the existing runs.

===========================  ======================  ======================
Item                         Before (mutants-1)      After
===========================  ======================  ======================
Top lines / branches         99.3 % / 96.8 %         99.8 % / 99.4 %
Tile lines / branches        100 % / 100 %           100 % / 100 %
Top mutants, all / control   26 of 30 / 16 of 20     29 of 30 / 18 of 20
Tile mutants, all / control  30 of 30 / 17 of 20     30 of 30 / 20 of 20
Bench runs, all together     18.1 s (10 runs)        20.0 s (12 runs)
===========================  ======================  ======================

One exclusion was added: the AXI slave's ``default`` state branch, because the AXI reset loads
IDLE and every transition names one of its six codes, so the other two codes come only from a
random power-up state or a scan load, and the RTL has no scan chain.

Survivors at the top: mutants 7 and 95 change only ``s_axi_rdata`` while ``s_axi_rvalid`` is 0,
which the interface leaves open, so no check can catch them. Mutant 91 keeps slot 0's
received-layer mask through a reset. The write that sets a slot's written flag also restarts its
mask, and the mask is read only for written slots, so it is believed to change no output, but no
proof was run. Two more exclusions were considered (the configuration crossing's unused state code
and the readout's header wait) and left out, because an exclusion matches on line text and would
also drop a covered twin line.
