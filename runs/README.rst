Runs
====

Each run that decided something has its own record beside this table. Slack is in ns at the slow
corner, and area is the standard-cell area of one copy of the level in um2, with scan flops and
padding counted where the stage has no layout yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - `synth-1 <synth-1.rst>`_
     - ``quadrant``
     - synthesis
     - +0.10 (estimate)
     - 0 (estimate)
     -
     -
     -
     - 724,211
   * - `synth-1 <synth-1.rst>`_
     - ``beatrice``
     - synthesis
     - +0.06 (estimate)
     - 0 (estimate)
     -
     -
     -
     - 543,161
