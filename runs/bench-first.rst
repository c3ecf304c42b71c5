First bench run on the integrated RTL
=====================================

Run: ``signoff run signoff/ttp_top.toml --only design,bench`` on the RTL of commit 1ff2d44 with the
vectors of commit b0c8e82.

The design check passed (14 of 14 items). Every one of the ten bench runs failed at its first
decision, with the right bin number and a different score, for example::

    BENCH FAIL workload: decision 0: bin ff78 score 0003 trigger 0, expected bin ff78 score 000c trigger 0

and the configuration run read ``INFO`` as 6 where the vectors expected 4. The vectors had been
generated for four table groups while the RTL package had been set to six, so every layer past
the first group was scored from another table in the model. The model now reads
``LAYER_GROUPS`` from the RTL package and the vectors were regenerated (commit 752948f).

Triage of the next runs found two bench faults (the decision latency constant and the expected
response of a write to ``INFO``), one model fault (the classifier queue released its head at the
start of a pass, where the specification keeps it until the pass has read all rows) and a runner
fault (the simulator's own closing lines after ``BENCH PASS``). With those fixed in a private copy
of the bench, all ten runs passed.
