Runs
====

Each run that decided something has a record beside this table. Timing is at SS with 5% OCV and the 28 ps setup uncertainty; a dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - trial-synth-lanes2
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 20,582
     - ``trial_synthesis.rst``
   * - trial-synth-lanes1
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 19,296
     - ``trial_synthesis.rst``
   * - place-1
     - placement, W = 280 um
     - -1,757
     - -3,496
     - 
     - 
     - 
     - 25,156
     - ``placement.rst``
   * - place-2
     - placement, W = 280 um
     - -3.0
     - -0.013
     - 
     - 
     - 
     - 14,730
     - ``placement.rst``
