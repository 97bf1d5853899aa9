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
   * - `place-1 <place-1.rst>`_
     - stand-in
     - Detailed placement
     - -37.2
     - not recorded
     - not timed
     - 0.0996 (placer)
     - not routed
     - not recorded
     - 12,810
   * - `place-2 <place-2.rst>`_
     - 3312ee4
     - Detailed placement
     - +22.4
     - 0
     - -7.3 (ideal clocks)
     - 0 (global route)
     - not routed
     - 8,186
     - 12,810
   * - `signoff-1 <signoff-1.rst>`_
     - dc140b5
     - Sign-off, whole run
     - +36.1
     - 0
     - +10.6 (FF)
     - 0
     - 415 (M6.W.2, V7.M7.EN.1 on 83 of 414 windows)
     - 8,716
     - 12,810
   * - `pdn-1 <pdn-1.rst>`_
     - 2473f7d
     - Static drop only
     - not timed
     - not timed
     - not timed
     - 0
     - 0 (drc alone)
     - 8,715
     - 12,810
   * - `signoff-2 <signoff-2.rst>`_
     - 2473f7d (f786938)
     - Sign-off, whole run, PASS
     - +81.3
     - 0
     - +12.1 (FF)
     - 0
     - 0 (83 of 414 windows)
     - 8,715
     - 12,810
   * - `eco-1 <eco-1.rst>`_
     - 2473f7d (f786938), late kit
     - ECO sign-off, 28 passed, frozen and record failed
     - +78.4
     - 0
     - +12.1 (FF)
     - 0
     - 0
     - 8,715
     - 12,810
   * - `eco-2 <eco-2.rst>`_
     - 2473f7d (48d21ef), late kit
     - ECO sign-off, recorded, 28 passed, frozen open
     - +78.4
     - 0
     - +12.1 (FF)
     - 0
     - 0 (83 of 414 windows)
     - 8,715
     - 12,810
   * - `signoff-3 <signoff-3.rst>`_
     - 2473f7d (f59a080)
     - Sign-off, whole run, PASS
     - +81.3
     - 0
     - +12.1 (FF)
     - 0
     - 0 (83 of 414 windows)
     - 8,715
     - 12,810
   * - `columns16-1 <columns16-1.rst>`_
     - 5860a76, 16 lanes
     - Synthesis
     - -14.5
     - -559
     - not timed
     - not routed
     - not routed
     - 6,161
     - 12,483
   * - `signoff-4 <signoff-4.rst>`_
     - 294f898 (32 lanes)
     - Sign-off, whole run, PASS
     - +81.3
     - 0
     - +12.1 (FF)
     - 0
     - 0 (83 of 414 windows)
     - 8,715
     - 12,810
   * - `eco-3 <eco-3.rst>`_
     - 294f898 (808315e), late kit
     - ECO sign-off, recorded, 28 passed, frozen open
     - +78.4
     - 0
     - +12.1 (FF)
     - 0
     - 0 (83 of 414 windows)
     - 8,715
     - 12,810
   * - `columns16-2 <columns16-2.rst>`_
     - f9c2bae, 16 lanes
     - Sign-off, whole run, PASS; withdrawn
     - +38.8
     - 0
     - +9.0 (FF)
     - 4 at the first global route, 0 router markers
     - 0 (80 of 396 windows)
     - 7,603
     - 12,810
   * - `signoff-5 <signoff-5.rst>`_
     - f9c2bae (32 lanes)
     - Sign-off, whole run, PASS
     - +81.3
     - 0
     - +12.1 (FF)
     - 0
     - 0 (83 of 414 windows)
     - 8,715
     - 12,810
   * - `eco-4 <eco-4.rst>`_
     - f9c2bae, late kit
     - ECO sign-off, recorded, 28 passed, frozen open
     - +78.4
     - 0
     - +12.1 (FF)
     - 0
     - 0 (83 of 414 windows)
     - 8,715
     - 12,810
   * - `release-1 <release-1.rst>`_
     - f9c2bae (32 lanes), at fdf734b
     - Sign-off with the release bars, PASS
     - +81.3
     - 0
     - +12.1 (FF)
     - 0
     - 0 (83 of 414 windows)
     - 8,715
     - 12,810
   * - `rebuild-1 <rebuild-1.rst>`_
     - 7e6142a (32 lanes), clean checkout
     - make signoff from an empty build: PASS, ECO 28 passed with frozen open, own checks passed
     - +81.3
     - 0
     - +12.1 (FF)
     - 0
     - 0 (83 of 414 windows)
     - 8,715
     - 12,810
   * - `eco-5 <eco-5.rst>`_
     - f9c2bae, late kit
     - ECO frozen check again (open), and the frozen netlist by sign-off (0 changes)
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - `rebuild-2 <rebuild-2.rst>`_
     - 996efb0 and 4b9d280 (32 lanes), machine named, empty build
     - make signoff from an empty build: PASS, ECO 29 passed with frozen open, own checks passed; digests in runs/manifest.sha256
     - +81.3
     - 0
     - +12.1 (FF)
     - 0
     - 0 (83 of 414 windows)
     - 8,715
     - 12,810
   * - `rebuild-3 <rebuild-3.rst>`_
     - 5a5ff22 (32 lanes), empty build
     - make signoff from an empty build: PASS, ECO 28 passed with frozen open, own checks passed with the model timing in both modes; 21 of 21 results equal runs/manifest.sha256
     - +81.3
     - 0
     - +12.1 (FF)
     - 0
     - 0 (83 of 414 windows)
     - 8,715
     - 12,810
   * - `rebuild-4 <rebuild-4.rst>`_
     - 1cdbb1d (32 lanes), empty build
     - make signoff from an empty build: PASS, ECO 28 passed with frozen open, own checks passed with the four-state netlist run, eleven driver arrangements of the model timing and the strengthened checks; 21 of 21 results equal runs/manifest.sha256
     - +81.3
     - 0
     - +12.1 (FF)
     - 0
     - 0 (83 of 414 windows)
     - 8,715
     - 12,810
   * - `eco-6 <eco-6.rst>`_
     - bd0d6bf, late kit
     - ECO with hold repair against the crosstalk bound, sign-off recorded: PASS, 29 passed, frozen included
     - +78.4
     - 0
     - +12.1 (FF)
     - 0
     - 0 (83 of 414 windows)
     - 8,738
     - 12,810

   * - `rebuild-5 <rebuild-5.rst>`_
     - f28772d (32 lanes), empty build
     - make signoff from an empty build: PASS, ECO PASS with 29 passed, frozen included, own checks passed with the crosstalk bound; 21 of 21 results equal runs/manifest.sha256
     - +81.3
     - 0
     - +12.1 (FF)
     - 0
     - 0 (83 of 414 windows)
     - 8,715 (ECO 8,738)
     - 12,810
   * - `rebuild-6 <rebuild-6.rst>`_
     - d95c285 (32 lanes), empty build, new machine
     - make signoff on a new machine: PASS (30 passed, lock included), ECO PASS with 30 passed, frozen included, own checks passed; 21 of 21 results equal runs/manifest.sha256
     - +81.3
     - 0
     - +12.1 (FF)
     - 0
     - 0 (83 of 414 windows)
     - 8,715 (ECO 8,738)
     - 12,810
   * - `signoff-6 <signoff-6.rst>`_
     - 2473f7d (ef62d24), locked outline goal
     - Sign-off, whole runs of the signed layout and of the ECO's, both PASS with the die-area goal
     - +81.3 (ECO +78.4)
     - 0
     - +12.1 (FF)
     - 0
     - 0 (83 of 414 windows)
     - 8,715 (ECO 8,738)
     - 12,810
   * - `release-2 <release-2.rst>`_
     - 2473f7d (508b7f6), release 1.0
     - Release runs of both layouts PASS with nothing open; make signoff from a clean clone PASS with the hand-off and its checks
     - +81.3 (ECO +78.4)
     - 0
     - +12.1 (FF)
     - 0
     - 0 (83 of 414 windows)
     - 8,715 (ECO 8,738)
     - 12,810
   * - `release-3 <release-3.rst>`_
     - 8688dc3, release 1.0.1, empty build
     - Release runs of both layouts PASS with nothing open, 12 bench runs; make signoff from a clean clone PASS with the hand-off and its checks
     - +81.3 (ECO +78.4)
     - 0
     - +12.1 (FF)
     - 0
     - 0 (83 of 414 windows)
     - 8,715 (ECO 8,738)
     - 12,810

Synthesis times paths with ideal clocks, wires by fan-out and no buffers on high-fanout nets, so its slack is a worst case before any repair. It does not time hold.

`mutants-1 <mutants-1.rst>`_ to `mutants-4 <mutants-4.rst>`_, `drc-1 <drc-1.rst>`_ to `drc-5 <drc-5.rst>`_, `equiv-1 <equiv-1.rst>`_, `model-1 <model-1.rst>`_ to `model-4 <model-4.rst>`_, `checks-1 <checks-1.rst>`_ and `checks-2 <checks-2.rst>`_ are not flow runs. The mutants records trace the survivors of the testbench and prove them unobservable, the drc records draw sign-off's drc check on more windows and run the kit's deck on every window, and ``equiv-1`` proves the routed netlist equal to the RTL. Those scripts have since been taken out of the build, because they repeat or sample again checks that sign-off makes; the records stay as history. The model records time the hand-off models against the netlist view at every port, and the checks records close gaps that spoiled inputs showed in the project's own checks, among them a four-state run of the routed netlist. `handoff-1 <handoff-1.rst>`_ times the stand-alone hand-off constraints of each mode alone against the ECO's sign-off. `reset-1 <reset-1.rst>`_ sweeps short resets through the search with the testbench, which showed the fault in the search-loop assertion and its fix.
