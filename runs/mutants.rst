Mutants of the RTL
==================

``make mutants`` (``signoff run signoff/kantele_acl.toml --only mutants``)
on commit 950bd89 drew 30 mutants over all modules and 20 in control logic.
The bench caught 27 of the 30 (22 by a failing run, 5 by a hang, one other
proved equivalent and replaced) and all 20 of the control draw (19 failing
or hung, one proved equivalent). Both bars passed. The run took 536 s on
8 cores.

A first run on the RTL before the dispatch rework caught 25 of 30. One of
its survivors inverted ``bist_busy`` into STATUS[8], which the bench read
only during BIST. The BIST run now also reads STATUS[8] after done, and that
mutant is caught in the draw above.

Three survivors remain. No test was added for them, for the reasons below,
so they stay listed as weaknesses of the bench.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why the bench cannot see it
   * - 19
     - The clock of one element-buffer entry's clock gate inverted
     - The entry then loads on the falling edge. The beat it stores is held
       from one rising edge to the next, so a zero-delay simulation stores
       the same word. Only timing of the netlist tells the two apart.
   * - 23
     - A slice clock gate's test enable stuck at 1
     - The slice clock then runs while the slices are off. The slices are
       held in reset and isolated then, so no port changes. It costs power
       only.
   * - 30
     - Chip enable of the high action bank stuck at 1
     - The bank then reads on every cycle. The verdict register takes the
       bank's output only in the cycle after a read of that bank, so the
       extra reads reach no port.
