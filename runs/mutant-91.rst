Mutant 91 of the top
====================

Runs: the targets ``mutant-91`` and ``mutant-91-fault`` of ``tools/mutant.mk``, given to make
beside the Makefile, at 2 threads on the tree of commit 7ac28b4. ``mutant-91`` took 6 min 5 s and
1.3 GB. No file of ``rtl/`` or ``tb/`` was changed.

The mutant
----------

The second mutants pass (record: coverage and mutants, second pass) left mutant 91 alive at the top.
It inverts the constant that turns off slot 0's mask update while ``rst`` is asserted, in the slot
table of ``ttp_history``. During a core reset, slot 0's mask then takes ``mask | layer_bit``
instead of clearing, and slots 1 to 31 are unchanged. ``tools/mutant.mk`` writes the same change
as one line in a copy of the RTL (line 137 of ``ttp_history.sv``). The line was read off the
mutated netlist of that pass, where the enable of slot 0's OR write is forced to 1 while ``rst`` is
asserted.

The history's own ``slot_mask`` output differs after such a reset, so ``ttp_history`` is not
equivalent at its own outputs. The mask only reaches ``ttp_accept`` and ``ttp_readout``. A take
needs all eight slots of its window present, and present includes written. A slot's written flag
stays set until the next reset, and that reset also ends any packet. The write that sets the flag
restarts the mask, so every mask that a take or a fetch can use is the same in both designs.

Proof
-----

The checker proves the mutated copy, synthesized, against a reference written from the unchanged
RTL, in two jobs. Both use mode ``reset`` with free registers and 2 cycles of ``rst`` (the core
reset's minimum is 32 cycles, as given in the specification, section Minimum lengths).
``scan_en`` is left free. The memory columns and the readout buffer are black boxes, compared at
their pins.

==========  ======================================================  ===============  ==========
Job         Compared                                                Registers        Result
==========  ======================================================  ===============  ==========
history     every output of ``ttp_history`` except slot 0's mask    1,692 / 1,532    equivalent
                                                                                     in 8 s
readers     ``ttp_accept`` and ``ttp_readout``, with slot 0's       156 / 141        equivalent
            written flag and mask taken from ``ttp_history`` and                     in 353 s
            its other outputs as free inputs. Outputs: the
            readout stream, the five event pulses, and the read
            request, address and beat select sent to the history
==========  ======================================================  ===============  ==========

Registers are the reference's and the netlist's. Each verdict states the assumptions that it
rests on: the run starts from 2 cycles of ``rst``, registers are not paired one to one, the
reference's controls are not judged for their form, the boxes are compared at their pins, and
clock crossings and pulses are not signed off. The verdict lines are kept with the proof scripts
in ``tools/mutant_equiv.txt``.

Together the two jobs cover ``ttp_top``. In ``ttp_top`` the slot table goes only to ``ttp_accept``
and ``ttp_readout``, and nothing else in the top changes. The history job shows that every signal
the history sends, except slot 0's mask, is the same in both designs whenever its inputs are. The
readers job shows that the readers' outputs are the same for any values of those signals, with
slot 0's mask and written flag from the real history. The two designs are therefore equal at the
top's pins from any core reset of 2 cycles or more.

Failing controls
----------------

``make mutant-91-fault`` runs each job on a mutation that it has to tell apart. Mutant 109 was
caught by the bench (run ``slots``): slot 29 restarts on a layer that is not its bin's first.
``restart`` was written for the readers job, because no caught mutant touches slot 0: slot 0's
mask keeps its old bits when the first layer of a new bin restarts it.

=========  =======  ======================  ==========================================  =======
Mutation   Job      Result                  First difference                            Time
=========  =======  ======================  ==========================================  =======
109        history  not equivalent, exit 1  ``slot_tag[464]``, after 6 cycles           10 s
restart    readers  not equivalent, exit 1  readout buffer ``push_data[126]``, after    55 s
                                            14 cycles
=========  =======  ======================  ==========================================  =======

The history job can't see ``restart``, since it leaves slot 0's mask out, so each control is run
on the job that covers it.

Attempts that did not decide
----------------------------

The first jobs compared larger units and ended with no answer (exit 2), which counts as a
failure:

- ``ttp_top`` with the tiles, classifier, feeder and AXI slave as black boxes, 1,200 s budget.
- ``ttp_history``, ``ttp_accept`` and ``ttp_readout`` together with all 32 slots and the
  synthesis stage netlists as hints, 1,200 s and 1,500 s, once with the unset registers chosen
  freely after the reset.
- The same with slots 1 to 31 as free inputs and registers kept as written, 1,200 s to 1,800 s,
  also with the original's netlist in place of the reference.

Each used up its budget in the search for a relation between the registers of the two designs.
The proof needs a relation between the packet's window and slot 0's written flag. The search found
it once every output of the history but slot 0's written flag and mask was a free input and the
hints and kept registers were left out. With those free inputs and the readout's mask also free,
so that only ``ttp_accept`` reads slot 0, the job was undecided after 1,800 s with the hints and
kept registers and passed in 488 s without them.

What this does not cover
------------------------

- The step from the two jobs to ``ttp_top`` is the argument above, read from the top's
  connections. The checker did not run on the whole top.
- Registers that no reset sets are taken to power up alike in both designs, which is the
  checker's default. The mutated mask itself powers up free.
- The claim is for the synthesized mutated copy. That it matches the mutated RTL rests on the
  self-check that synthesis ran and passed on each step, which was not repeated.
- One clock only. ``test_mode`` and the reset synchronizer lie outside both jobs.

Sign-off still counts mutant 91 as a survivor, so the top's control-logic figure stays at 18 of
20. No test can kill it, since no output can show it.
