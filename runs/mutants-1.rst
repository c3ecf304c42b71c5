Mutants at both levels
======================

Runs: ``signoff run signoff/ttp_top.toml --only lock,design,bench,mutants`` and the same for
``signoff/ttp_tile.toml``, at 4 to 8 jobs, on the commits named below. The tile is tested where it
stands, through the top's bench.

The first top run stopped before drawing any mutant: with no mutant on, the workload run failed
on the design as the mutation reader writes it (first decision scored 0 where 30 was expected).
A probe on both builds put the first wrong value in the configuration block's weight staging
register, which reached the weight memories with only its lowest byte. The RTL wrote the register
with a variable byte offset, which the reader turns into a select wider than its vector, and the
simulator ignores the offset of such a select. The RTL now writes it with constant offsets
(commit 06eb6aa, same function). No cell model or module needed to be kept out of the draw.

==========  ===========================  ====================  =====================  ========
Level       Bench (commit)               Overall (bar 26/30)   Control (bar 14/20)    Time
==========  ===========================  ====================  =====================  ========
tile        b9eb4fa                      30/30                 16/20                  270 s
tile        6a1a892                      30/30                 17/20                  183 s
tile        74b1890                      30/30                 17/20                  213 s
top         b9eb4fa, staging fixed       24/30, fail           15/20                  1,149 s
top         6a1a892                      25/30, fail           15/20                  889 s
top         74b1890                      26/30                 16/20                  940 s
==========  ===========================  ====================  =====================  ========

The bench gained four checks against survivors: clearing run for two bins must leave the next
eight bins scoring as after a core reset, every table entry of every tile is written upwards and
downwards and read back after each pass, a hodoscope word in the last cycle in time must gate its
bin, and an accept that comes 32 cycles past a multiple of 128 after its bin closed must count as
late. The table sweep caught the stray table write of tile 7, and the hodoscope check the write
bypass of the buffer.

Survivors of the last top run, with the test that would catch each:

===========  ==========================================================  ======================================
Survivor     Change                                                      Test that would catch it
===========  ==========================================================  ======================================
1            counter saturation compare                                  65,535 events of one counter, about 3 s
7, 92        read data of an access cancelled by a core reset            not found: the SLVERR read-data check
                                                                         did not catch them, so the cancelled
                                                                         access in the bench is probably a write
12           a close in the accept's check cycle                         an accept sampled with its close marker
17, 91, 95   readout header request, history mask reset, weight read    not found; may not be visible at the
             gate                                                        ports (no proof)
98, 106      the history age count                                       not found: the late accept at 128k+32
                                                                         cycles did not catch them
===========  ==========================================================  ======================================

The tile's survivors are in the history clear on run 0 (92, 99, 108, stuck values in the
history shift that the run-gap check did not reach). The top takes about 16 minutes at 8 jobs,
the tile about 3, so mutants are most of CI's time.
