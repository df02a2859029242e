MANGABA-RSE repair-simulation engine
====================================

The engine scores candidate memory repairs against the fail bitmap of one die
at a time. These documents describe it for the people who build, verify and
integrate it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Document
     - Contents
   * - `Engine specification <specification.rst>`_
     - Architecture, pipeline, clocks and resets, floorplan, sizes and margins
   * - `Interface specification <interface.rst>`_
     - Ports, link formats, scoring, registers, MBIST and resets as seen at
       the engine's ports
   * - `Partition interfaces <partitions.rst>`_
     - Partition ports, the broadcast word, prefetch rules and cycle tables
   * - `Design review <design_review.rst>`_
     - Faults found in the plan, their fixes and the runs that cover them
   * - `Integration notes <integration.rst>`_
     - Ports by side, clocks, resets, scan and MBIST maps, hand-off views and
       open items
   * - `Release notes <release_notes.rst>`_
     - What a version holds, what is signed off and what stays open

The RTL is frozen at commit 747ebec. A later RTL change needs a reason from a
report, a review or a failing test, given in its commit and in the run
records.
