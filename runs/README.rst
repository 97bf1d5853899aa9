Runs
====

Each run of the flow on the full design has a record in this folder, named after its stage and number (``synth-1.rst``). The table below gives the main figures of every recorded run, newest last. Slack is at the slow corner in ps, and area is in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area
     - Macro area
   * - `synth-1 <synth-1.rst>`_
     - 9665aeb
     - Synthesis
     - -67.6
     - -8,409
     - not timed
     - not routed
     - not routed
     - 7,006
     - 12,483

Synthesis times paths with ideal clocks, wires by fan-out and no buffers on high-fanout nets, so its slack is a worst case before any repair. It does not time hold.
