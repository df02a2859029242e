Release notes
=============

Version 1.0 (not released)
--------------------------

Version 1.0 is the engine signed off at every level from one clean run, with
its hand-off files. It has not been released, because one of its conditions
is not met:

- The top does not meet the partitions' port budgets (``signoff/pending``),
  though flat timing across the levels, which times those paths whole,
  passes.

``signoff run --release`` was not run, since an open item fails it.

What is signed off
------------------

Each level has passed sign-off on its own run, named in the README's table:
the lane and the capture in r13 (rebuilt from an empty build folder, with the
figures of l5 and c7), and the top in top-28, at the current RTL with the
candidate loader's change. The RTL is frozen at commit 747ebec, and the
loader's change after it has a failing test as its reason.

What the hand-off holds
-----------------------

``make handoff`` writes every level's GDS, LEF, Liberty at the slow,
typical and fast corners, final netlist, SPEF and per-mode SDC, and the
chain map for the test team (Integration notes, hand-off views). The MBIST
map is in the Integration notes, generated from the RTL.

What was not run
----------------

- The testbench's ten runs other than ``mbist`` and ``mbist_fault`` on the
  final netlists of all levels together (sign-off runs each level's final
  netlist on its own).
- A march on the final netlists from an unknown (x) power-up state, which
  produces no result there (the RTL passes from x).
